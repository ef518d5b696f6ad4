#!/bin/sh
set -u
out=${1:-build/tests}
mkdir -p "$out"
report=$out/check_floorplan_wrong.txt
python3 scripts/check_floorplan.py --settings flow/settings.tcl --pins flow/pins.tcl --start tests/cases/floorplan_wrong.def \
  tests/cases/floorplan_wrong.def > "$report" 2>&1
status=$?
passed=0
failed=0

expect() {
  if grep -q -F -- "$1" "$report"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "missing from $report: $1"
  fi
}

if [ "$status" -eq 1 ]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "check_floorplan ended with status $status on a wrong floorplan, not 1"
fi
expect "FAIL  die 1500 x 1000 um is the frozen 2908.8 x 1818.0 um"
expect "FAIL  die 1500 x 1000 um is exactly 1.6 : 1"
expect "FAIL  starting utilization"
expect "FAIL  six row macros in each frame and four vector macros"
expect "FAIL  no cell within 20 um beside or 5 um above or below a macro"
expect "FAIL  every signal pin on its edge and band (1 not, such as clk on the south edge, not the west)"
expect "FAIL  signal pins on ['Metal2', 'TopMetal1'], within Metal1 to Metal5"
expect "FAIL  every signal pin at its place in flow/pins.tcl, 297 in the table (2 not, such as clk on Metal2 at (750.000, 0.000) um, not on Metal3 at (0.360, 1107.960) um) (295 of the table's pins missing)"
expect "FAIL  VDD has five taps, all on TopMetal2"
expect "FAIL  every flop is a sg13g2_sdfrbp_1 (u_flop is not)"
expect "FAIL  0 chains in clk and 0 in pclk (7 and 1 wanted)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
