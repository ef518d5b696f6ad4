#!/bin/sh
# The ECO stage must stop, before any connection changes, on a patch line that names a non-spare cell, a cell
# move, a pin the cell does not have, a spare pin left without a net, or a layer ceiling outside the signal layers.
set -u
database=${1:-build/flow/final/mci.odb}
out=${2:-build/tests/eco_patch}
mkdir -p "$out"
passed=0
failed=0

expect_stop() {
  case=$1
  message=$2
  FLOW_IN=$database ECO_PATCH=tests/cases/$case.eco FLOW_OUT=$out/$case FLOW_THREADS=${FLOW_THREADS:-4} \
    $LAYOUT flow/eco_patch.tcl > "$out/$case.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q -F -- "$message" "$out/$case.log" && [ ! -f "$out/$case/eco_patch.odb" ]; then
    passed=$((passed + 1))
  else
    echo "eco patch: $case exited with $status without '$message', see $out/$case.log"
    failed=$((failed + 1))
  fi
}

mkdir -p "$out/eco_bad_not_spare" "$out/eco_bad_move" "$out/eco_bad_pin" "$out/eco_bad_missing_pin" "$out/eco_bad_layer"
expect_stop eco_bad_not_spare "is no spare cell"
expect_stop eco_bad_move "'move' is no patch line"
expect_stop eco_bad_pin "has no pin C"
expect_stop eco_bad_missing_pin "pin B has no net"
expect_stop eco_bad_layer "lies outside the signal layers"

echo "eco patch: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
