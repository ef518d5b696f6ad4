include = "signoff/mci.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/mci.v"
def = "build/flow/final/mci.def"
gds = "build/flow/final/mci.gds"

[[mode]]
name = "func"
sdc = ["constraints/mci_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mci_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and the test controls are held low in functional operation"

# RESET PORTS
# Both resets are asserted and released synchronously to their own clock in operation, so they carry input
# budgets: rst_n from the chip's reset controller, presetn with the APB inputs.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["presetn"]
modes = ["func"]
input_ns = [0.0, 9.0]
