#!/bin/bash
# The reset timing check must pass the final layout, and fail when its parasitics are missing or a clock gate's
# enable misses.
set -uo pipefail
build=${1:-build/flow}
mkdir -p build/tests/reset_timing
passed=0
failed=0

if RESET_DEF=$build/final/mci.def RESET_SPEF=$build/eco.spef openroad -exit -no_init scripts/reset_timing.tcl \
  > build/tests/reset_timing/pass.log 2>&1; then
  passed=$((passed + 1))
else
  echo "reset timing: the final layout fails"
  failed=$((failed + 1))
fi
if RESET_DEF=$build/final/mci.def RESET_SPEF=build/tests/reset_timing/missing.spef openroad -exit -no_init \
  scripts/reset_timing.tcl > build/tests/reset_timing/missing.log 2>&1; then
  echo "reset timing: a missing parasitics file passes"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

# A bound of 0.1 ns on the reset paths into the clock gates' enables, which the layout cannot meet
cp constraints/mci_func.sdc build/tests/reset_timing/late_gates.sdc
echo 'set_max_delay 0.1 -through [get_pins -hierarchical */RESET_B] -to [get_pins -hierarchical */GATE]' \
  >> build/tests/reset_timing/late_gates.sdc
RESET_SDC=build/tests/reset_timing/late_gates.sdc RESET_DEF=$build/final/mci.def RESET_SPEF=$build/eco.spef \
  openroad -exit -no_init scripts/reset_timing.tcl > build/tests/reset_timing/late_gates.log 2>&1
status=$?
if [ "$status" -eq 1 ] && grep -Eq '^to gates,macros +worst setup slack +-[0-9.]+ ns at .*/GATE' \
  build/tests/reset_timing/late_gates.log; then
  passed=$((passed + 1))
else
  echo "reset timing: a late clock gate enable was not reported (status $status)"
  failed=$((failed + 1))
fi

echo "reset timing: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
