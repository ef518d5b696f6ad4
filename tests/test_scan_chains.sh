#!/bin/sh
# The chain tracer must give the flow's own table on a netlist and stop on a chain that is cut.
set -u
netlist=${1:-build/flow/final/mci.v}
table=${2:-build/flow/scan_chains.txt}
out=${3:-build/tests/scan_chains}
mkdir -p "$out"
passed=0
failed=0

if python3 scripts/scan_chains.py "$netlist" > "$out/traced.txt" 2> "$out/traced.log" && cmp -s "$out/traced.txt" "$table"
then
  passed=$((passed + 1))
else
  echo "scan chains: the traced table differs from $table, see $out"
  failed=$((failed + 1))
fi

# The first flop of chain 3 loses its scan input.
first=$(awk -F '\t' '$1 == 3 { print $4 }' "$table" | sed 's/\\//g')
python3 - "$netlist" "$out/cut.v" "$first" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
name = re.escape(sys.argv[3])
match = re.search(r"(sg13g2_sdfrbp_1\s+\\" + name + r"\s*\(.*?\.SCD\()([^()]*)(\))", text, re.S)
if not match:
    sys.exit("test: the first flop of chain 3 is not in the netlist")
open(sys.argv[2], "w").write(text[:match.start(2)] + "cut_scan_input" + text[match.end(2):])
PYTHON
if python3 scripts/scan_chains.py "$out/cut.v" > "$out/cut.txt" 2> "$out/cut.log"; then
  echo "scan chains: a cut chain was traced"
  failed=$((failed + 1))
elif grep -q "chain 3" "$out/cut.log"; then
  passed=$((passed + 1))
else
  echo "scan chains: the cut chain stopped without naming chain 3, see $out/cut.log"
  failed=$((failed + 1))
fi

echo "scan chains: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
