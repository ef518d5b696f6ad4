#!/bin/bash
# The read register check must pass the final layout, and fail where one register is moved far from its macro,
# where the limit is below the layout's distances, and where the layout is missing.
set -uo pipefail
def=${1:-build/flow/final/mci.def}
out=${2:-build/tests/read_registers}
mkdir -p "$out"
passed=0
failed=0

run() {
  READ_DEF=$1 READ_SPEF= READ_CORNER=slow READ_LIMIT_UM=$2 READ_REPORT=$out/report.txt \
    openroad -exit -no_init scripts/read_registers.tcl > "$out/run.log" 2>&1
}

expect() {
  if [ "$1" = pass ] && run "$2" "$3"; then
    passed=$((passed + 1))
  elif [ "$1" = fail ] && ! run "$2" "$3" && grep -q "$4" "$out/run.log"; then
    passed=$((passed + 1))
  else
    echo "read registers: expected $1 on $2 at $3 um"
    tail -n 3 "$out/run.log"
    failed=$((failed + 1))
  fi
}

# One read register of the first row macro is moved 600 um east of its place.
python3 - "$def" "$out/moved.def" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
pattern = re.compile(r"(- u_fetch_next\.u_row0\.read_data\\\[10\\\]\S* \S+ .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)")
match = pattern.search(text)
if not match:
    sys.exit("read registers test: no read register found in the layout")
moved = f"{match.group(1)}{int(match.group(2)) + 600000} {match.group(3)}"
open(sys.argv[2], "w").write(text[:match.start()] + moved + text[match.end():])
PYTHON

expect pass "$def" 40
expect fail "$out/moved.def" 40 "FAIL, the farthest register"
expect fail "$def" 5 "FAIL, the farthest register"
expect fail "$out/missing.def" 40 "is missing"

echo "read registers: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
