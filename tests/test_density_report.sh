#!/bin/bash
set -uo pipefail
out=${1:-build/tests/density_report}
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

# A log in the form of the kit's density run, each layer given with its density and global limits
write_log() {
  local path=$1
  local skip=${2:-}
  local layer
  {
    echo "Total Area     = 5288198.40 um^2"
    for layer in "Activ 37.21 [Min = 35.00%,  Max = 55.00%]" "GatPoly 26.14 [Min = 15.00%]" \
      "Metal1 39.51 [Min = 35.00%,  Max = 60.00%]" "Metal2 17.01 [Min = 35.00%,  Max = 60.00%]" \
      "Metal3 20.67 [Min = 35.00%,  Max = 60.00%]" "Metal4 20.93 [Min = 35.00%,  Max = 60.00%]" \
      "Metal5 12.92 [Min = 35.00%,  Max = 60.00%]" "TopMetal1 25.70 [Min = 25.00%,  Max = 70.00%]" \
      "TopMetal2 32.60 [Min = 25.00%,  Max = 70.00%]"; do
      read -r name density limits <<< "$layer"
      [ "$name" = "$skip" ] && continue
      echo "2026-12-25 05:48:48 +0000: Memory Usage (1301860K) : $name     Density % = $density%  $limits"
    done
    echo "25-Dec-2026 05:48:49 | INFO    | Completed running Density checks."
    echo "25-Dec-2026 05:48:49 | ERROR   | Violated rules are : {'M5.j', 'M2.j', 'M2Fil.h'}"
  } > "$path"
}

# Runs the report on a log; expect is pass or fail, and a failing case names the reason it must give.
check() {
  local name=$1
  local expect=$2
  local reason=${3:-}
  python3 scripts/density_report.py "$out/$name.log" --run r00 --out "$out/$name.txt" > "$out/$name.out" 2>&1
  local status=$?
  if [ "$expect" = pass ] && [ "$status" -eq 0 ] && grep -q '^outside the global limits: Metal2, Metal3, Metal4, Metal5$' "$out/$name.txt"; then
    passed=$((passed + 1))
  elif [ "$expect" = fail ] && [ "$status" -ne 0 ] && grep -q "$reason" "$out/$name.out"; then
    passed=$((passed + 1))
  else
    echo "density report test $name: expected $expect, status $status"
    cat "$out/$name.out"
    failed=$((failed + 1))
  fi
}

write_log "$out/good.log"
check good pass

write_log "$out/missing_layer.log" Metal3
check missing_layer fail "no density for Metal3"

write_log "$out/unfinished.log"
sed -i '/Completed running Density checks/d' "$out/unfinished.log"
check unfinished fail "did not finish"

write_log "$out/unread.log"
sed -i 's/Metal4     Density % = 20.93%  \[Min/Metal4     Density % = n\/a  [Min/' "$out/unread.log"
check unread fail "was not read"

write_log "$out/no_verdict.log"
sed -i '/Violated rules are/d' "$out/no_verdict.log"
check no_verdict fail "neither its violated rules nor a pass"

echo "density report test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
