#!/bin/bash
# The clock report must pass the final layout at the 0.6 ns budget, and fail at a budget below its skew and
# without parasitics.
set -uo pipefail
build=${1:-build/flow}
out=build/tests/clocks
mkdir -p "$out"
passed=0
failed=0

run() {
  CLOCK_DEF=$build/final/mci.def CLOCK_SPEF=$1 CLOCK_REPORT=$out/clocks.txt CLOCK_SKEW_LIMIT=$2 \
    openroad -exit -no_init scripts/clock_report.tcl > "$out/run.log" 2>&1
}

if run "$build/eco.spef" 0.6; then
  passed=$((passed + 1))
else
  echo "clocks: the final layout fails at 0.6 ns"
  failed=$((failed + 1))
fi
if run "$build/eco.spef" 0.2; then
  echo "clocks: a 0.2 ns budget passes"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi
if run "$out/missing.spef" 0.6; then
  echo "clocks: a missing parasitics file passes"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

# A flop that is no spare must have a clock: a spare flop renamed stops the report.
sed 's/spare_uniform_0_sdfrbp_0/u_orphan_flop/g' "$build/final/mci.def" > "$out/orphan.def"
CLOCK_DEF=$out/orphan.def CLOCK_SPEF=$build/eco.spef CLOCK_REPORT=$out/clocks_orphan.txt CLOCK_SKEW_LIMIT=0.6 \
  openroad -exit -no_init scripts/clock_report.tcl > "$out/orphan.log" 2>&1
if [ $? -ne 0 ] && grep -q 'no clock at u_orphan_flop/CLK' "$out/orphan.log"; then
  passed=$((passed + 1))
else
  echo "clocks: a flop without a clock that is no spare passes, see $out/orphan.log"
  failed=$((failed + 1))
fi
rm -f "$out/orphan.def"

echo "clocks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
