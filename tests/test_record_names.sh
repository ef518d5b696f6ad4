#!/bin/bash
# The record names check passes on the committed record and configurations, and fails on a record that holds a
# design which make signoff does not sign off, and on inputs that it can't read.
set -uo pipefail
out=${1:-build/tests/record_names}
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

# Runs the check on a case folder's record with the given configurations; expect is pass or fail, and a case names
# what the output must say.
check() {
  local name=$1
  local expect=$2
  local says=$3
  shift 3
  local dir=$out/$name
  python3 scripts/check_record_names.py --record "$dir/signoff.csv" "$@" > "$dir/out.txt" 2>&1
  local status=$?
  if [ "$expect" = pass ] && [ "$status" -eq 0 ] && grep -qF -- "$says" "$dir/out.txt"; then
    passed=$((passed + 1))
  elif [ "$expect" = fail ] && [ "$status" -ne 0 ] && grep -qF -- "$says" "$dir/out.txt"; then
    passed=$((passed + 1))
  else
    echo "record names test $name: expected $expect with '$says', status $status"
    cat "$dir/out.txt"
    failed=$((failed + 1))
  fi
}

# A case starts from a copy of the committed record.
start_case() {
  mkdir -p "$out/$1"
  cp runs/signoff.csv "$out/$1/"
}

configs="signoff/mci.toml signoff/mci_130.toml"

start_case good
check good pass "2 of 2 recorded names" $configs

# Figures of a design that no configuration of make signoff has, such as release 1.3's ECO (mci_eco)
start_case foreign_name
printf 'mci_eco,setup_slack_ns,1.0\n' >> "$out/foreign_name/signoff.csv"
check foreign_name fail "FAIL mci_eco: 1 figures" $configs

# One grade left out of the configurations
start_case grade_left_out
check grade_left_out fail "FAIL mci_130:" signoff/mci.toml

# A configuration with no rows yet passes with a note.
start_case no_rows_yet
grep -v '^mci_130,' runs/signoff.csv > "$out/no_rows_yet/signoff.csv"
check no_rows_yet pass "note: mci_130" $configs

start_case missing_config
check missing_config fail "can't read the configuration" signoff/mci.toml signoff/absent.toml

start_case broken_config
printf 'name = \n' > "$out/broken_config/broken.toml"
check broken_config fail "can't read the configuration" signoff/mci.toml "$out/broken_config/broken.toml"

start_case variable_name
printf 'name = "mci-$variant"\n' > "$out/variable_name/mci_130.toml"
check variable_name fail "is not a plain name" signoff/mci.toml "$out/variable_name/mci_130.toml"

start_case same_name
printf 'name = "mci"\n' > "$out/same_name/other.toml"
check same_name fail "is also that of" signoff/mci.toml "$out/same_name/other.toml"

start_case missing_record
rm "$out/missing_record/signoff.csv"
check missing_record fail "can't read the record" $configs

start_case empty_record
printf 'name,figure,value\n' > "$out/empty_record/signoff.csv"
check empty_record fail "no figures recorded" $configs

start_case bad_header
sed -i '1s/.*/design,figure,value/' "$out/bad_header/signoff.csv"
check bad_header fail "the header is not" $configs

start_case unparsed_row
printf 'mci,setup_slack_ns\n' >> "$out/unparsed_row/signoff.csv"
check unparsed_row fail "unparsed row" $configs

echo "record names test: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 12 ]
