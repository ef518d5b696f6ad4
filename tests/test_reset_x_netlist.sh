#!/bin/bash
# The netlist's four-state reset check must pass on a layout's netlist and fail on a copy whose pready register
# has its D input cut, which leaves it unknown after reset.
set -uo pipefail
netlist=${1:-build/eco/final/mci.v}
out=${2:-build/tests/reset_x_netlist}
mkdir -p "$out"
passed=0
failed=0

if scripts/reset_x_netlist.sh "$netlist" "$out/good" > /dev/null; then
  passed=$((passed + 1))
else
  echo "reset-x: $netlist fails the check"
  failed=$((failed + 1))
fi

python3 - "$netlist" "$out/cut.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
match = re.search(r"(sg13g2_sdfrbp_1\s+\\u_apb_regs\.pready\S*\s*\(.*?\.D\()([^()]*)(\))", text, re.S)
if not match:
    sys.exit("test: no pready register in the netlist")
open(sys.argv[2], "w").write(text[:match.start(2)] + text[match.end(2):])
PYTHON
if scripts/reset_x_netlist.sh "$out/cut.v" "$out/cut" > /dev/null; then
  echo "reset-x: the check passes a netlist whose pready register has no D input"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

echo "reset-x netlist: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
