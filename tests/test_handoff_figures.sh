#!/bin/bash
# The hand-off figures must be written from the release results, and refused on a missing, truncated or foreign
# input.
set -uo pipefail
def=${1:-build/flow/final/mci.def}
signoff=${2:-build/signoff-full}
handoff=${3:-build/handoff}
out=${4:-build/tests/handoff}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# INPUTS
# Each case gets its own copy of the small inputs, with links to the large ones.
copy_case() {
  local case=$out/$1
  mkdir -p "$case/timing" "$case/ir" "$case/signoff"
  cp -r "$handoff"/timing/*_*C "$case/timing/"
  for run in virus workload; do
    mkdir -p "$case/ir/$run"
    for file in "$handoff/ir/$run"/*; do
      ln -s "$(realpath "$file")" "$case/ir/$run/"
    done
  done
  for entry in "$signoff"/*; do
    ln -s "$(realpath "$entry")" "$case/signoff/"
  done
}

run() {
  local case=$out/$1
  python3 scripts/handoff_figures.py --run test --def "${DEF:-$def}" --signoff "$case/signoff" \
    --timing "$case/timing" --virus "$case/ir/virus" --workload "$case/ir/workload" \
    --limits signoff/mci.limits.toml --config signoff/mci.toml \
    --lef "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef" \
    --liberty "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
    --fill-script flow/detail_route.tcl --chip-drop-mv 24 --out "$case/handoff.rst" > "$case.log" 2>&1
}

expect() {
  local verdict=$1 case=$2 pattern=${3:-}
  if run "$case"; then
    status=pass
  else
    status=fail
  fi
  if [ "$status" = "$verdict" ] && { [ -z "$pattern" ] || grep -q -- "$pattern" "$out/$case.log"; }; then
    passed=$((passed + 1))
  else
    echo "handoff figures: case $case gave $status, expected $verdict ${pattern:+with '$pattern'}"
    cat "$out/$case.log"
    failed=$((failed + 1))
  fi
}

# CASES
copy_case release
expect pass release

copy_case no_currents
rm "$out/no_currents/ir/workload/VSS.current.csv"
expect fail no_currents "VSS.current.csv is missing"

copy_case truncated_currents
rm "$out/truncated_currents/ir/workload/VDD.current.csv"
head -c 200000 "$handoff/ir/workload/VDD.current.csv" > "$out/truncated_currents/ir/workload/VDD.current.csv"
expect fail truncated_currents "unparsed line"

copy_case truncated_sinks
head -n 100 "$handoff/timing/func_fast_1p32V_m40C/sinks.tsv" > "$out/truncated_sinks/timing/func_fast_1p32V_m40C/sinks.tsv"
expect fail truncated_sinks "no registers or no port registers"

copy_case unparsed_slack
sed -i '3s/\t[0-9.-]*\t/\tslack\t/' "$out/unparsed_slack/timing/shift_slow_1p08V_125C/ports.tsv"
expect fail unparsed_slack "unparsed number"

copy_case no_session
rm -r "$out/no_session/timing/shift_typ_1p20V_25C"
expect fail no_session "sinks.tsv is missing"

copy_case no_ir_log
rm "$out/no_ir_log/signoff/ir"
mkdir -p "$out/no_ir_log/signoff/ir"
for file in "$signoff"/ir/*; do
  ln -s "$(realpath "$file")" "$out/no_ir_log/signoff/ir/"
done
rm "$out/no_ir_log/signoff/ir/VSS.log"
expect fail no_ir_log "VSS.log is missing"

copy_case foreign_layout
head -n 200 "$def" > "$out/foreign_layout/mci.def"
DEF=$out/foreign_layout/mci.def expect fail foreign_layout "is not sign-off's run on"

copy_case wrong_budget
sed -i '0,/set_input_delay 4.3500/s//set_input_delay 4.0000/' "$out/wrong_budget/timing/func_slow_1p08V_125C/applied.sdc"
expect fail wrong_budget "the specification's is"

echo "handoff figures: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
