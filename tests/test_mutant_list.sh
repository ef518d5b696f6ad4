#!/bin/bash
# The mutant list must pass on a sign-off run and fail on broken copies of its report and list.
set -uo pipefail
run=${1:-build/signoff-full}
work=${2:-build/tests/mutant_list}
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work"

if python3 scripts/mutant_list.py "$run" --out "$work/good.tsv" > "$work/good.log" 2>&1; then
  passed=$((passed + 1))
else
  echo "mutant-list: fails on $run: $(cat "$work/good.log")"
  failed=$((failed + 1))
fi

# BROKEN COPIES
# Each copy holds the run's report.json and mutants.csv, then one of them is edited.
copy() {
  mkdir -p "$work/$1/mutants"
  cp "$run/report.json" "$work/$1/report.json"
  cp "$run/mutants/mutants.csv" "$work/$1/mutants/mutants.csv"
}

copy no_section
python3 - "$work/no_section/report.json" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
del report["checks"]["mutants"]
json.dump(report, open(sys.argv[1], "w"))
EOF

copy bad_row
sed -i '3s/^\([0-9]*\),all,/\1,everything,/' "$work/bad_row/mutants/mutants.csv"

copy lost_row
sed -i '0,/^[0-9]*,all,caught,/{//d}' "$work/lost_row/mutants/mutants.csv"

# The first caught mutant of the draw turned into a survivor. Sign-off's proof does not always finish on the same
# mutants, so no number is fixed here.
copy flipped
sed -i '0,/^\([0-9]*\),all,caught,[^,]*,/s//\1,all,survived,,/' "$work/flipped/mutants/mutants.csv"

for case in no_section bad_row lost_row flipped; do
  if cmp -s "$run/mutants/mutants.csv" "$work/$case/mutants/mutants.csv" && cmp -s "$run/report.json" "$work/$case/report.json"; then
    echo "mutant-list: the $case copy was not changed"
    failed=$((failed + 1))
  elif python3 scripts/mutant_list.py "$work/$case" > "$work/$case.log" 2>&1; then
    echo "mutant-list: passes the $case copy"
    failed=$((failed + 1))
  else
    echo "mutant-list: $case: $(tail -n 1 "$work/$case.log")"
    passed=$((passed + 1))
  fi
done

echo "mutant-list: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
