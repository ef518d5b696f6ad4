#!/bin/bash
# The ECO bench check must fail on each broken input. Builds of make eco-bench are reused where the sources match.
set -uo pipefail
eco=${1:-build/eco/src}
builds=${2:-build/eco-bench}
work=${3:-build/tests/eco_bench}
expected=tests/cases/eco_bench_expected.txt
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work"

check() {
  python3 scripts/eco_bench.py --eco "$eco" --reuse "$builds" --out "$work/$1" "${@:2}" > "$work/$1.log" 2>&1
}

# Each case must fail with its reason among the check's messages
expect_failure() {
  local case=$1
  local reason=$2
  shift 2
  if check "$case" "$@"; then
    echo "eco-bench: passes the $case case"
    failed=$((failed + 1))
  elif ! grep -q "^eco-bench: .*$reason" "$work/$case.log"; then
    echo "eco-bench: $case fails for another reason: $(grep '^eco-bench:' "$work/$case.log" | head -n 3)"
    failed=$((failed + 1))
  else
    echo "eco-bench: $case: $(grep "^eco-bench: .*$reason" "$work/$case.log" | head -n 1)"
    passed=$((passed + 1))
  fi
}

# EXPECTED LINES
# A failing line that never appears, and a new run with no line
sed '0,/^test=/s/^test=.*$/& on purpose/' "$expected" > "$work/wrong_line.txt"
grep -m 1 '^test=' "$expected" > "$work/missing_run.txt"
expect_failure wrong_line "fail on 1.2 with its line" --expected "$work/wrong_line.txt"
expect_failure missing_run "gives no failing line" --expected "$work/missing_run.txt"

# RUNS THAT END WITHOUT A VERDICT
# A time-out, and benches that crash at once
expect_failure timeout "1.2 hung and ECO hung" --expected "$expected" --run-seconds 0.01
for name in rtl12 eco; do
  mkdir -p "$work/crash/$name/obj"
  cp "$builds/$name/sources.sha256" "$work/crash/$name/"
  printf '#!/bin/sh\nkill -SEGV $$\n' > "$work/crash/$name/obj/bench"
  chmod +x "$work/crash/$name/obj/bench"
done
expect_failure crash "1.2 crash -11 and ECO crash -11" --expected "$expected"

# NO SIMULATOR
simulator=$(command -v verilator)
mkdir -p "$work/path"
python=$(python3 -c 'import sys; print(sys.executable)')
for tool in make patch prlimit; do
  ln -sf "$(command -v $tool)" "$work/path/$tool"
done
if PATH="$work/path" "$python" scripts/eco_bench.py --eco "$eco" --expected "$expected" --out "$work/no_simulator" \
    > "$work/no_simulator.log" 2>&1; then
  echo "eco-bench: passes without $simulator on the path"
  failed=$((failed + 1))
elif ! grep -q "^eco-bench: verilator:" "$work/no_simulator.log"; then
  echo "eco-bench: no_simulator fails for another reason: $(grep '^eco-bench:' "$work/no_simulator.log" | head -n 3)"
  failed=$((failed + 1))
else
  echo "eco-bench: no_simulator: $(grep '^eco-bench: verilator:' "$work/no_simulator.log")"
  passed=$((passed + 1))
fi

# SURVIVING MUTANT
# A change to a comment alone leaves the bench passing
expect_failure survivor "comment_only: SURVIVED" --expected "$expected" --mutants tests/cases/eco_bench_survivor

echo "eco-bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
