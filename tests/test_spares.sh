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
  python3 scripts/check_floorplan.py --settings flow/settings.tcl --start "$build/scan_swap.def" "$2" \
    > "$out/$name.txt" 2>&1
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

rm -f "$out"/*.def
echo "spares: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
