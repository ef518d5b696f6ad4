#!/bin/bash
# The scan flush must pass on the stitched netlist and fail when the chain table misstates a length.
set -uo pipefail
netlist=${1:-build/flow/detail_place.v}
chains=${2:-build/flow/scan_chains.txt}
passed=0
failed=0

if scripts/scan_flush.sh "$netlist" "$chains" build/scan > /dev/null; then
  passed=$((passed + 1))
else
  echo "scan: the stitched netlist fails the flush"
  failed=$((failed + 1))
fi

mkdir -p build/scan_bad
awk 'NR == 2 { $3 = $3 - 1 } { print }' OFS='\t' "$chains" > build/scan_bad/scan_chains.txt
if scripts/scan_flush.sh "$netlist" build/scan_bad/scan_chains.txt build/scan_bad > /dev/null; then
  echo "scan: the flush passes a chain table that is one flop short"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

echo "scan: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
