#!/bin/sh
set -u
out=${1:-build/tests/pgrid}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Each case runs in a copy, since the reports and pictures are written beside the inputs.
run() {
  wanted=$1
  name=$2
  shift 2
  "$@" > "$out/$name.txt" 2>&1
  status=$?
  if [ "$status" -eq "$wanted" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "$name ended with status $status, not $wanted (see $out/$name.txt)"
  fi
}

for case in ir_pass ir_over_limit ir_unparsable; do
  cp -r "tests/cases/$case" "$out/$case"
done
cp -r tests/cases/ir_pass "$out/ir_missing"
rm "$out/ir_missing/VSS.voltage.csv" "$out/ir_missing/clock_cells.tsv"
cp -r tests/cases/ir_pass "$out/ir_missing_tap"
sed -i 1d "$out/ir_missing_tap/VSS.sources.csv"

# IR REPORT
run 0 ir_report_pass python3 scripts/ir_report.py --out "$out/ir_pass"
run 1 ir_report_over_limit python3 scripts/ir_report.py --out "$out/ir_over_limit"
run 1 ir_report_tight_limit python3 scripts/ir_report.py --out "$out/ir_pass" --limit-pct 0.5
run 1 ir_report_tight_scaled_limit python3 scripts/ir_report.py --out "$out/ir_pass" --scaled-limit-pct 0.9
run 2 ir_report_unparsable python3 scripts/ir_report.py --out "$out/ir_unparsable"
run 2 ir_report_missing python3 scripts/ir_report.py --out "$out/ir_missing"
run 2 ir_report_missing_tap python3 scripts/ir_report.py --out "$out/ir_missing_tap"
run 2 ir_report_no_folder python3 scripts/ir_report.py --out "$out/no_such_folder"
run 2 ir_report_no_database python3 scripts/ir_report.py --out "$out/no_database" --tool false --db "$out/none.odb"
run 2 ir_report_tool_fails python3 scripts/ir_report.py --out "$out/tool_fails" --tool false --db tests/cases/ir_pass/die.txt

# CLOCK BUFFER DROP
run 0 clock_pass python3 scripts/clock_buffer_drop.py --ir "$out/ir_pass"
run 1 clock_over_limit python3 scripts/clock_buffer_drop.py --ir "$out/ir_over_limit"
run 1 clock_tight_limit python3 scripts/clock_buffer_drop.py --ir "$out/ir_pass" --limit-pct 0.7
run 1 clock_scaled_power python3 scripts/clock_buffer_drop.py --ir "$out/ir_pass" --scale 1.5
run 2 clock_unparsable python3 scripts/clock_buffer_drop.py --ir "$out/ir_unparsable"
run 2 clock_missing python3 scripts/clock_buffer_drop.py --ir "$out/ir_missing"
run 2 clock_no_folder python3 scripts/clock_buffer_drop.py --ir "$out/no_such_folder"

if ! grep -q "^VDD .* FAIL" "$out/ir_report_over_limit.txt"; then
  failed=$((failed + 1))
  echo "ir_report_over_limit does not name VDD as failing"
else
  passed=$((passed + 1))
fi
if ! grep -q "over the limit: clkbuf_leaf_1 " "$out/clock_over_limit.txt"; then
  failed=$((failed + 1))
  echo "clock_over_limit does not name clkbuf_leaf_1"
else
  passed=$((passed + 1))
fi
for rail in VDD VSS; do
  if head -c 8 "$out/ir_pass/$rail.png" | grep -q PNG; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "no $rail picture in $out/ir_pass"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
