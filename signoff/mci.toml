include = "signoff/mci.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/mci.v"
def = "build/flow/final/mci.def"
gds = "build/flow/final/mci.gds"

# CORNERS
# Sign-off times against the kit's cell Liberty, the revision that the flow, the ECO and the timing views read, so
# that the block closes on the view it is signed off on. The SRAM views are the kit's as well.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/mci_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mci_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and the test controls are held low in functional operation"

# DESIGN RULES
[timing]
max_slew_ns = 0.55
max_fanout = 8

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["penable", "paddr[0]", "paddr[1]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the APB slave answers every setup phase with no wait state, so penable carries nothing it needs; registers are word aligned and no field reaches above bit 27"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.cfg_req", "u_cfg_cdc.cfg_ack", "u_cfg_cdc.status_req", "u_cfg_cdc.status_ack"]
reason = "request and acknowledge levels of the two four-phase transfers between pclk and clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.core_ready"]
reason = "the core's reset level, which the APB side needs to report a commit that a core reset may have cleared and to hold BUSY while the core can still capture the transfer register"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.transfer"]
to = ["u_cfg_cdc.cfg_data"]
reason = "the transfer register is held from before the request rises until the acknowledge falls, and the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.status_snapshot"]
to = ["u_apb_regs.status_copy"]
reason = "the status snapshot is held while the status request and acknowledge are high, and the APB side loads it only on the synchronized acknowledge"

# POWER WINDOW
# Power and drop are taken over one line's active pixels of the virus run, which the bench marks, because an
# average over whole lines includes the blanking and understates the drop during active video.
[power]
from_ns = "active_start_ns"
to_ns = "active_end_ns"

# DECKS
# The kit's rule TM2.bR (SG13G2 Layout Rules, section 5.25): beside a TopMetal2 line wider than 5.0 um, over a run
# of more than 50.0 um, the space is 5.0 um. Sign-off's run of the kit's deck passed a layout that broke it 13 times,
# so the rule runs here as the project's own deck; rules/topmetal2_wide_space.drc says how.
[decks]
own = ["rules/topmetal2_wide_space.drc"]

# OUTLINE
# Frozen with the RTL at commit 533fcd1: the specification's 1.6:1 and 52% give this die for that netlist.
[[goal]]
figure = "die_width_um"
min = 2908.7
max = 2908.9

[[goal]]
figure = "die_height_um"
min = 1817.9
max = 1818.1
