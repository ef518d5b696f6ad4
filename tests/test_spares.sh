#!/bin/sh
# The spare list and the scan check must pass on the layout and fail on copies with one spare broken.
set -u
build=${1:-build/flow}
out=${2:-build/tests/spares}
mkdir -p "$out"
passed=0
failed=0

expect() {
  name=$1
  wanted_status=$2
  status=$3
  message=$4
  if [ "$status" -eq "$wanted_status" ] && grep -q -F -- "$message" "$out/$name.txt"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "$name: exit status $status, wanted $wanted_status with '$message', see $out/$name.txt"
  fi
}

list() {
  name=$1
  shift
  python3 scripts/list_spares.py --settings flow/settings.tcl --placed "$build/detail_place.def" "$@" \
    > "$out/$name.txt" 2>&1
}

floorplan() {
  name=$1
  python3 scripts/check_floorplan.py --settings flow/settings.tcl --pins flow/pins.tcl --start "$build/scan_swap.def" \
    "$2" > "$out/$name.txt" 2>&1
}

# LIST
list list_pass "$build/final/mci.def"
expect list_pass 0 $? "spares: all 390 spares and 180 ties in place"

sed '/^ *- spare_channel_2_nor2_1 /d' "$build/final/mci.def" > "$out/missing.def"
list list_missing "$out/missing.def"
expect list_missing 1 $? "spare_channel_2_nor2_1 (sg13g2_nor2_1) of the plan's count is missing"

sed 's/( spare_uniform_0_tielo_0 L_LO )/& ( spare_uniform_0_nand2_0 Y )/' "$build/final/mci.def" > "$out/driving.def"
list list_driving "$out/driving.def"
expect list_driving 1 $? "spare_uniform_0_nand2_0/Y drives spare_uniform_0_tielo_0/L_LO"

sed 's/ ( spare_scheduler_1_mux2_0 S )//' "$build/final/mci.def" > "$out/floating.def"
list list_floating "$out/floating.def"
expect list_floating 1 $? "spare_scheduler_1_mux2_0/S floats"

sed '/^ *- spare_line_control_2_inv_0 /s/+ FIXED/+ PLACED/' "$build/final/mci.def" > "$out/placed.def"
list list_placed "$out/placed.def"
expect list_placed 1 $? "spare_line_control_2_inv_0 is PLACED, not FIXED"

# SCAN
floorplan scan_pass "$build/detail_place.def"
expect scan_pass 0 $? "pass  60 spare flops have clock, reset, scan and data inputs on sg13g2_tielo cells"

sed 's/spare_uniform_0_sdfrbp_0/u_orphan_flop/g' "$build/detail_place.def" > "$out/orphan.def"
floorplan scan_orphan "$out/orphan.def"
expect scan_orphan 1 $? "FAIL  every scan flop is on a chain (1 are not, such as u_orphan_flop)"

sed 's/ ( spare_channel_5_sdfrbp_1 CLK )//' "$build/detail_place.def" > "$out/clock.def"
floorplan scan_clock "$out/clock.def"
expect scan_clock 1 $? "(1 pins not, such as spare_channel_5_sdfrbp_1/CLK)"

# PATCH
# The good case applies tests/cases/eco_spares.eco by hand to a copy of the final layout, edit by edit, so
# that it does not lean on the checks' own reading of the patch. Its nets are those of release 1.4.
patch=tests/cases/eco_spares.eco
cat > "$out/apply.py" <<'END'
import re
import sys

text = open(sys.argv[1]).read()


def once(old, new):
    global text
    if text.count(old) != 1:
        sys.exit(f"{old!r} is found {text.count(old)} times")
    text = text.replace(old, new)


flop = "spare_line_control_0_sdfrbp_0"
register = r"u_line_ctrl.cfg\[55\]$_DFF_PP0_"
once(f"- {flop} sg13g2_sdfrbp_1 ", f"- {register} sg13g2_sdfrbp_1 ")
for pin in ("CLK", "RESET_B", "SCE", "SCD", "D"):
    once(f" ( {flop} {pin} )", "")
for pin in ("A0", "A1", "S"):
    once(f" ( spare_line_control_0_mux2_0 {pin} )", "")
once(" ( spare_line_control_0_nor2_0 A )", "")
once(r" ( u_line_ctrl.u_rx_row1.row_index\[7\]$_DFFE_PP0P_ SCD )", "")
once(" ( _43264_ B1 )", "")
for net, instance, pin in (("clknet_leaf_14__00899_", register, "CLK"),
                           ("net10865", register, "RESET_B"),
                           ("net8995", register, "SCE"),
                           (r"u_line_ctrl.u_rx_row1.complete_delay\[0\]", register, "SCD"),
                           (r"u_cfg_cdc.cfg_data\[54\]", "spare_line_control_0_mux2_0", "A1"),
                           (r"u_line_ctrl.cfg\[54\]", "spare_line_control_0_mux2_0", "S")):
    once(f"\n    - {net} (", f"\n    - {net} ( {instance} {pin} ) (")
added = {
    "eco_force_blend": [(register, "Q"), ("spare_line_control_0_mux2_0", "A0"), ("spare_line_control_0_nor2_0", "A"),
                        (r"u_line_ctrl.u_rx_row1.row_index\[7\]$_DFFE_PP0P_", "SCD")],
    "eco_force_blend_next": [("spare_line_control_0_mux2_0", "X"), (register, "D")],
    "eco_force_blend_n": [("spare_line_control_0_nor2_0", "Y"), ("_43264_", "B1")],
}
count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
nets = "".join(f"    - {net} " + " ".join(f"( {i} {p} )" for i, p in pins) + " + USE SIGNAL ;\n"
               for net, pins in added.items())
once(f"\nNETS {count} ;\n", f"\nNETS {count + len(added)} ;\n" + nets)
open(sys.argv[2], "w").write(text)
END
python3 "$out/apply.py" "$build/final/mci.def" "$out/eco.def" || failed=$((failed + 1))

list_patch() {
  name=$1
  shift
  python3 scripts/list_spares.py --settings flow/settings.tcl --placed "$build/detail_place.def" --patch "$@" \
    > "$out/$name.txt" 2>&1
}

floorplan_patch() {
  name=$1
  python3 scripts/check_floorplan.py --settings flow/settings.tcl --pins flow/pins.tcl --start "$build/scan_swap.def" \
    --patch "$2" "$3" > "$out/$name.txt" 2>&1
}

list_patch patch_pass "$patch" "$out/eco.def"
expect patch_pass 0 $? "spares: 3 spares used as $patch says, the other 387 and 180 ties in place"
if ! grep -q -F "all                 30    390     3   387   ties 180" "$out/patch_pass.txt"; then
  failed=$((failed + 1))
  echo "patch_pass: no summary of 3 spares used and 387 left, see $out/patch_pass.txt"
fi

list_patch patch_unapplied "$patch" "$build/final/mci.def"
expect patch_unapplied 1 $? "spare_line_control_0_mux2_0/A0 is on spare_line_control_0_tie_5, not on eco_force_blend"

sed 's/^use spare_line_control_0_nor2_0 /use _43263_ /' "$patch" > "$out/not_spare.eco"
list_patch patch_not_spare "$out/not_spare.eco" "$out/eco.def"
expect patch_not_spare 1 $? "_43263_ is no spare of the plan's count"

sed 's/A1=u_cfg_cdc.cfg_data\[54\]/A1=u_cfg_cdc.cfg_data[53]/' "$patch" > "$out/wrong_net.eco"
list_patch patch_wrong_net "$out/wrong_net.eco" "$out/eco.def"
expect patch_wrong_net 1 $? 'spare_line_control_0_mux2_0/A1 is on u_cfg_cdc.cfg_data\[54\], not on u_cfg_cdc.cfg_data[53]'

sed '/^ *- u_line_ctrl.cfg\\\[55\\\]\$_DFF_PP0_ /s/ N ;$/ FN ;/' "$out/eco.def" > "$out/turned.def"
list_patch patch_turned "$patch" "$out/turned.def"
expect patch_turned 1 $? 'u_line_ctrl.cfg[55]$_DFF_PP0_ is turned from N to FN after detailed placement'

sed 's/ Q_N=-//' "$patch" > "$out/pin_missing.eco"
list_patch patch_pin_missing "$out/pin_missing.eco" "$out/eco.def"
expect patch_pin_missing 1 $? "spare_line_control_0_sdfrbp_0 lists pins ['CLK', 'D', 'Q', 'RESET_B', 'SCD', 'SCE']"

sed 's/^use spare_line_control_0_nor2_0 nor /use spare_line_control_0_nor2_0 nor as eco_nor /' "$patch" > "$out/renamed.eco"
list_patch patch_renamed "$out/renamed.eco" "$out/eco.def"
expect patch_renamed 1 $? "spare_line_control_0_nor2_0 is no flop and keeps its name"

sed 's/ ( spare_line_control_0_sdfrbp_1 [A-Z_]* )//g' "$out/eco.def" > "$out/idle_tie.def"
list_patch patch_idle_tie "$patch" "$out/idle_tie.def"
expect patch_idle_tie 1 $? "spare_line_control_0_tielo_4 drives nothing, though some of its loads are not in use"

sed 's/^net eco_force_blend_n$/net eco_force_blend_n extra/' "$patch" > "$out/unparsed.eco"
list_patch patch_unparsed "$out/unparsed.eco" "$out/eco.def"
expect patch_unparsed 2 $? "unparsed line: net eco_force_blend_n extra"

floorplan_patch scan_patch_pass "$patch" "$out/eco.def"
expect scan_patch_pass 0 $? "pass  1 used spare flops are on a chain"

floorplan_patch scan_patch_unstitched "$patch" "$build/final/mci.def"
expect scan_patch_unstitched 1 $? "FAIL  1 used spare flops are on a chain (spare_line_control_0_sdfrbp_0 is not)"

floorplan_patch scan_patch_not_spare "$out/not_spare.eco" "$out/eco.def"
expect scan_patch_not_spare 1 $? "(_43263_ is no spare)"

rm -f "$out"/*.def
echo "spares: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
