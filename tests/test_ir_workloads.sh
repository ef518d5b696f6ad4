#!/bin/bash
set -u
out=${1:-build/tests/ir_workloads}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

run() {
  local wanted=$1
  local name=$2
  shift 2
  "$@" > "$out/$name.txt" 2>&1
  local status=$?
  if [ "$status" -eq "$wanted" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "$name ended with status $status, not $wanted (see $out/$name.txt)"
  fi
}

# STAND-IN ANALYSIS
# In place of the layout tool, a script copies the files of an IR case and an annotation report, unless that
# is none, into the results folder, so the cases run in seconds and each can carry one fault.
cat > "$out/analysis.sh" <<'EOF'
case_dir=$1
annotation=$2
cp "$case_dir"/* "$IR_OUT"/
if [ "$annotation" != none ]; then
  cp "$annotation" "$IR_OUT/annotation.txt"
fi
echo "ir report: done"
EOF
annotated=$out/annotation_full.txt
three_without=$out/annotation_three_without.txt
none_from_dump=$out/annotation_none_from_dump.txt
unparsable=$out/annotation_unparsable.txt
printf 'vcd         120\nunannotated     0\nUnannotated pins:\n' > "$annotated"
printf 'vcd         120\nunannotated     3\nUnannotated pins:\n u1/A\n u2/A\n u3/A\n' > "$three_without"
printf 'vcd         0\nunannotated     0\nUnannotated pins:\n' > "$none_from_dump"
printf 'vcd         many\nunannotated     0\n' > "$unparsable"
cp -r tests/cases/ir_pass "$out/bad_clock_cells"
printf 'clkbuf_leaf_9\tsg13g2_buf_2\tfifty\t40.000\n' >> "$out/bad_clock_cells/clock_cells.tsv"

check=scripts/ir_workloads.sh
pass_case=tests/cases/ir_pass
over_case=tests/cases/ir_over_limit
inputs=(--db $pass_case/die.txt --vcd $pass_case/power.txt)
stand_in() {
  echo "sh $out/analysis.sh $1 $2"
}

# RESULTS
run 0 pass $check --tool "$(stand_in $pass_case "$annotated")" "${inputs[@]}" --out "$out/pass"
run 1 over_limit $check --tool "$(stand_in $over_case "$annotated")" "${inputs[@]}" --out "$out/over_limit"
run 0 over_limit_reported $check --tool "$(stand_in $over_case "$annotated")" "${inputs[@]}" --report-only \
  --out "$out/over_limit_reported"
run 0 pins_without_allowed $check --tool "$(stand_in $pass_case "$three_without")" "${inputs[@]}" --max-without 3 \
  --out "$out/pins_without_allowed"

# FAULTS
run 2 pins_without $check --tool "$(stand_in $pass_case "$three_without")" "${inputs[@]}" --max-without 0 \
  --out "$out/pins_without"
run 2 none_from_dump $check --tool "$(stand_in $pass_case "$none_from_dump")" "${inputs[@]}" \
  --out "$out/none_from_dump"
run 2 unparsable_annotation $check --tool "$(stand_in $pass_case "$unparsable")" "${inputs[@]}" \
  --out "$out/unparsable_annotation"
run 2 no_annotation $check --tool "$(stand_in $pass_case none)" "${inputs[@]}" --out "$out/no_annotation"
run 2 unparsable_voltage $check --tool "$(stand_in tests/cases/ir_unparsable "$annotated")" "${inputs[@]}" \
  --out "$out/unparsable_voltage"
run 2 bad_clock_cells $check --tool "$(stand_in "$out/bad_clock_cells" "$annotated")" "${inputs[@]}" \
  --out "$out/bad_clock_cells_run"
run 2 tool_fails $check --tool false "${inputs[@]}" --out "$out/tool_fails"
run 2 no_dump $check --tool "$(stand_in $pass_case "$annotated")" --db $pass_case/die.txt --vcd "$out/none.vcd" \
  --out "$out/no_dump"
run 2 no_database $check --tool "$(stand_in $pass_case "$annotated")" --db "$out/none.odb" --vcd $pass_case/power.txt \
  --out "$out/no_database"
run 2 no_spef $check --tool "$(stand_in $pass_case "$annotated")" "${inputs[@]}" --spef "$out/none.spef" \
  --out "$out/no_spef"
run 2 no_out $check --tool "$(stand_in $pass_case "$annotated")" "${inputs[@]}"

# SUMMARY CONTENTS
wanted=$(printf 'rail power_mw worst_mv rail_result clock_result\nVDD 12.0 10.00 pass pass\nVSS 12.0 9.00 pass pass')
if [ "$(cut -f 1,2,5,13,14 "$out/pass/summary.tsv" 2>/dev/null | tr '\t' ' ')" = "$wanted" ]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "the summary of the passing case does not hold its figures (see $out/pass/summary.tsv)"
fi
if grep -q '^VDD.*FAIL' "$out/over_limit/summary.tsv" 2>/dev/null; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "the summary of the case over the limit names no failing VDD figure"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
