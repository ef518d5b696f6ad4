#!/bin/bash
# The grade files check passes on the committed files and fails on copies with one difference each that the
# specification's section Speed grade does not allow.
set -uo pipefail
out=${1:-build/tests/grade_files}
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

# Runs the check on copies in a case folder; expect is pass or fail, and a failing case names what it must say.
check() {
  local name=$1
  local expect=$2
  local reason=${3:-}
  local dir=$out/$name
  python3 scripts/check_grade_files.py --sdc constraints/mci_func.sdc "$dir/mci_func_130.sdc" \
    --design design.json "$dir/design_130.json" --config signoff/mci.toml "$dir/mci_130.toml" > "$dir/out.txt" 2>&1
  local status=$?
  if [ "$expect" = pass ] && [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  elif [ "$expect" = fail ] && [ "$status" -ne 0 ] && grep -qF -- "$reason" "$dir/out.txt"; then
    passed=$((passed + 1))
  else
    echo "grade files test $name: expected $expect, status $status"
    cat "$dir/out.txt"
    failed=$((failed + 1))
  fi
}

# A case starts from copies of the committed grade files.
start_case() {
  mkdir -p "$out/$1"
  cp constraints/mci_func_130.sdc design_130.json signoff/mci_130.toml "$out/$1/"
}

start_case good
check good pass

# A port budget scaled with the period, as the specification's review found in the first limits
start_case scaled_port
sed -i 's/-max 4.35 \$row_inputs/-max 3.85 $row_inputs/' "$out/scaled_port/mci_func_130.sdc"
check scaled_port fail "line of the 115 MHz grade changed or removed: 'set_input_delay {*}\$outside -max 4.35 \$row_inputs'"

# The grade's clock left at the 115 MHz period
start_case base_period
sed -i 's/-period 7.69/-period 8.70/' "$out/base_period/mci_func_130.sdc"
check base_period fail "the 130 MHz grade does not replace 'create_clock -name clk -period 8.70 [get_ports clk]'"

# An uncertainty changed only in the grade
start_case uncertainty
sed -i 's/set_clock_uncertainty -setup 0.26/set_clock_uncertainty -setup 0.20/' "$out/uncertainty/mci_func_130.sdc"
check uncertainty fail "set_clock_uncertainty -setup 0.26 [all_clocks]"

# A constraint that only the grade has
start_case extra_line
echo 'set_false_path -from [get_ports rst_n]' >> "$out/extra_line/mci_func_130.sdc"
check extra_line fail "line only in the 130 MHz grade: 'set_false_path -from [get_ports rst_n]'"

# The bench's period at the constraints' 7.69 ns, off the bench's 50 ps grid
start_case bench_period
sed -i 's/"period_ns": 7.7,/"period_ns": 7.69,/' "$out/bench_period/design_130.json"
check bench_period fail "key 'clocks'"

# A bench run dropped from the grade's design description
start_case bench_run
python3 - "$out/bench_run/design_130.json" <<'PYEOF'
import json, sys
d = json.load(open(sys.argv[1]))
d["bench"]["plusargs"].remove("+test=virus")
json.dump(d, open(sys.argv[1], "w"), indent=2)
PYEOF
check bench_run fail "key 'bench'"

# The grade's configuration reading the 115 MHz layout
start_case base_layout
sed -i 's|def = "build/flow130/final/mci.def"|def = "build/flow/final/mci.def"|' "$out/base_layout/mci_130.toml"
check base_layout fail "does not replace 'def = \"build/flow/final/mci.def\"'"

# The grade's configuration with the 115 MHz grade's limits
start_case base_limits
sed -i 's|signoff/mci_130.limits.toml|signoff/mci.limits.toml|' "$out/base_limits/mci_130.toml"
check base_limits fail "does not replace 'include = \"signoff/mci.limits.toml\"'"

# A crossing entry dropped from the grade's configuration
start_case crossing
python3 - "$out/crossing/mci_130.toml" <<'PYEOF'
import sys
path = sys.argv[1]
text = open(path).read()
start = text.index('[[crossing]]\nscheme = "synchroniser"\nfrom = ["u_cfg_cdc.core_ready"]')
end = text.index("[[crossing]]", start + 1)
open(path, "w").write(text[:start] + text[end:])
PYEOF
check crossing fail "line of the 115 MHz grade changed or removed"

# A file that is missing
start_case missing
rm "$out/missing/design_130.json"
check missing fail "can't read the design descriptions"

echo "grade files test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
