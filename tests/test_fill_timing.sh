#!/bin/bash
# The fill timing comparison passes when sign-off's slack covers the fill's largest loss, and fails on a loss that
# exceeds it, on a sign-off run of another layout, and on missing or unread inputs.
set -uo pipefail
out=${1:-build/tests/fill_timing}
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

# A case folder holds a DEF, sign-off's report on it and the four endpoint lists.
# write_case NAME SLOW_SIGNOFF FAST_SIGNOFF SLOW_FILL_SLACK FAST_FILL_SLACK
write_case() {
  local dir=$out/$1
  mkdir -p "$dir"
  echo "DESIGN mci ; case $1" > "$dir/mci.def"
  local hash
  hash=$(sha256sum < "$dir/mci.def" | cut -d' ' -f1)
  cat > "$dir/report.json" <<EOF
{"inputs": {"build/flow130/final/mci.def": "$hash"},
 "figures": {"setup_slack_func_slow_1p08V_125C_ns": $2, "hold_slack_func_fast_1p32V_m40C_ns": $3}}
EOF
  printf 'endpoint\tslack_ns\na/D\t0.2000\nb/D\t0.5000\n' > "$dir/slow_nofill.tsv"
  printf 'endpoint\tslack_ns\na/D\t%s\nb/D\t0.4900\n' "$4" > "$dir/slow_fill.tsv"
  printf 'endpoint\tslack_ns\nc/D\t0.0900\nd/D\t0.3000\n' > "$dir/fast_nofill.tsv"
  printf 'endpoint\tslack_ns\nc/D\t%s\nd/D\t0.3000\n' "$5" > "$dir/fast_fill.tsv"
}

# check NAME pass|fail [TEXT]
check() {
  local dir=$out/$1
  python3 scripts/fill_timing.py --slacks "$dir" --signoff "$dir/report.json" --def "$dir/mci.def" \
    --out "$dir/fill_timing.txt" > "$dir/out.txt" 2>&1
  local status=$?
  if [ "$2" = pass ] && [ "$status" -eq 0 ] && grep -qx 'fill timing: pass' "$dir/fill_timing.txt"; then
    passed=$((passed + 1))
  elif [ "$2" = fail ] && [ "$status" -ne 0 ] && grep -qF -- "$3" "$dir/out.txt"; then
    passed=$((passed + 1))
  else
    echo "fill timing test $1: expected $2, status $status"
    cat "$dir/out.txt"
    failed=$((failed + 1))
  fi
}

# Loss of 0.05 ns at setup against 0.12 ns, 0.01 ns at hold against 0.09 ns
write_case good 0.12 0.09 0.1500 0.0800
check good pass
grep -q 'slow setup: largest loss +0.0500 ns at a/D' "$out/good/out.txt" || { echo "fill timing test good: loss not reported"; failed=$((failed + 1)); }

# The setup loss exceeds sign-off's slack
write_case setup_loss 0.04 0.09 0.1500 0.0800
check setup_loss fail "slow setup: the fill's largest loss 0.0500 ns exceeds sign-off's slack 0.0400 ns"

# The hold loss exceeds sign-off's slack
write_case hold_loss 0.12 0.02 0.1500 0.0500
check hold_loss fail "fast hold: the fill's largest loss 0.0400 ns exceeds sign-off's slack 0.0200 ns"

# Sign-off ran on another layout
write_case other_layout 0.12 0.09 0.1500 0.0800
echo "changed" >> "$out/other_layout/mci.def"
check other_layout fail "is sign-off's run on another layout"

# A corner's list is missing
write_case missing 0.12 0.09 0.1500 0.0800
rm "$out/missing/fast_fill.tsv"
check missing fail "can't read $out/missing/fast_fill.tsv"

# A slack that is not a number
write_case unread 0.12 0.09 nan 0.0800
check unread fail "unparsed slack 'nan'"

# A list with its header only
write_case empty 0.12 0.09 0.1500 0.0800
printf 'endpoint\tslack_ns\n' > "$out/empty/slow_fill.tsv"
check empty fail "lists no endpoint"

# Sign-off's report lacks the hold figure
write_case no_figure 0.12 0.09 0.1500 0.0800
sed -i 's/, "hold_slack_func_fast_1p32V_m40C_ns": 0.09//' "$out/no_figure/report.json"
check no_figure fail "has no figure hold_slack_func_fast_1p32V_m40C_ns"

echo "fill timing test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
