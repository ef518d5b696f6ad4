#!/bin/bash
# The slew report must pass the signed-off layout and fail on missing or foreign inputs, on a corner or limit it
# cannot use, on pins or nets over a limit and on macro tables without an input transition index. The comparison must read two summaries and
# the virus power of each run, and fail on a line it cannot read.
set -uo pipefail
build=${1:-build/flow}
signoff=${2:-build/signoff-full}
out=${3:-build/tests/slews}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
passed=0
failed=0

run() {
  local name=$1
  shift
  env SLEW_CORNER=slow SLEW_DEF="$build/final/mci.def" SLEW_SDC=constraints/mci_func.sdc SLEW_SIGNOFF="$signoff" \
    SLEW_CELL_LIBRARY_DIR="$kit/sg13g2_stdcell/lib" SLEW_MACRO_LIBRARY_DIR="$kit/sg13g2_sram/lib" \
    SLEW_LIMIT_DATA=0.6 SLEW_LIMIT_CLOCK=0.3 SLEW_FANOUT_LIMIT=8 SLEW_OUT="$out/$name" "$@" \
    openroad -threads 4 -exit -no_init scripts/slew_report.tcl > "$out/$name.log" 2>&1
}

# Fails, and the log holds the given message.
expect_fail() {
  local name=$1 message=$2
  shift 2
  if run "$name" "$@"; then
    echo "slew report: $name passes"
    failed=$((failed + 1))
  elif ! grep -qF "$message" "$out/$name.log"; then
    echo "slew report: $name fails without '$message'"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
}

if run good && [ -s "$out/good/slow.summary" ]; then
  passed=$((passed + 1))
else
  echo "slew report: the signed-off layout fails"
  failed=$((failed + 1))
fi
for key in data_slew_worst_ns clock_slew_worst_ns data_fanout_max macro_512x64_A_ADDR_slew_ns \
  macro_256x32_A_ADDR_slew_ns cell_area_um2 hold_cells repair_buffers request_slew_worst_ns virus_power_mw; do
  if ! grep -q "^$key " "$out/good/slow.summary"; then
    echo "slew report: the summary has no $key"
    failed=$((failed + 1))
  fi
done

mkdir -p "$out/no_spef_signoff"
cp "$signoff/report.json" "$out/no_spef_signoff/"
expect_fail no_spef "no_spef_signoff/parasitics/slow_1p08V_125C.spef is missing" SLEW_SIGNOFF="$out/no_spef_signoff"
expect_fail other_def "is not the layout that" SLEW_DEF="$build/detail_route.def"
expect_fail no_corner "is not slow, typ or fast" SLEW_CORNER=typical
expect_fail bad_limit "SLEW_LIMIT_DATA is 0.6ns, not a positive number" SLEW_LIMIT_DATA=0.6ns
expect_fail no_limit "SLEW_FANOUT_LIMIT is not set" SLEW_FANOUT_LIMIT=
expect_fail clock_over "clock pins over the 0.2 ns limit" SLEW_LIMIT_CLOCK=0.2
expect_fail data_over "data pins over the 0.3 ns limit" SLEW_LIMIT_DATA=0.3
expect_fail fanout_over "data nets over a fanout of 4" SLEW_FANOUT_LIMIT=4

# Macro tables with their index lines taken out.
mkdir -p "$out/flat_macros"
for name in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
  grep -v 'index_' "$kit/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib" > "$out/flat_macros/${name}_slow_1p08V_125C.lib"
done
expect_fail flat_macros "has no input transition index" SLEW_MACRO_LIBRARY_DIR="$out/flat_macros"

# COMPARISON
compare() {
  python3 scripts/compare_slew.py "$@" > "$out/compare.txt" 2>&1
}
if compare "$out/good/slow.summary" "$out/good/slow.summary" --after-report "$signoff/report.json" &&
  grep -q '^virus_power_mw ' "$out/compare.txt"; then
  passed=$((passed + 1))
else
  echo "slew report: the comparison of a summary with itself fails"
  failed=$((failed + 1))
fi
{ cat "$out/good/slow.summary"; echo "data_slew_worst_ns"; } > "$out/broken.summary"
if compare "$out/good/slow.summary" "$out/broken.summary"; then
  echo "slew report: a summary line without a value passes"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi
grep -v '^virus_power_mw ' "$out/good/slow.summary" > "$out/no_power.summary"
if compare "$out/good/slow.summary" "$out/no_power.summary"; then
  echo "slew report: a summary without virus power passes"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi
if compare "$out/good/slow.summary" "$out/good/slow.summary" --after-report "$out/missing.json"; then
  echo "slew report: a missing sign-off report passes"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi
echo '{"figures": {}}' > "$out/no_power.json"
if compare "$out/good/slow.summary" "$out/good/slow.summary" --after-report "$out/no_power.json"; then
  echo "slew report: a sign-off report without power passes"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

echo "slew report: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
