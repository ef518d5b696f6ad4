#!/bin/bash
# The reset timing check must pass the final layout and fail when its parasitics are missing.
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

echo "reset timing: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
