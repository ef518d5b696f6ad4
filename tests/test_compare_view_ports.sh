#!/bin/bash
# The port comparison must pass on the written views and fail on each broken input below, for the reason given.
# The reason is sought in the full list of failures, among those that the good case lacks, so that a case
# can neither lose its reason behind the failures of the written views nor pass on one of them.
set -uo pipefail
views=${1:-build/flow/views}
work=${2:-build/flow/views_work}
signoff=${3:-build/signoff-full}
def=${4:-build/flow/final/mci.def}
fast_on_typ=${5:-$work/tests/mci_fast_on_typ.lib}
out=${6:-build/tests/compare_views}
corners="slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C"
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

# CASES
# A case is a folder with a views/ and a flat/ folder of links to the good files and a sign-off folder whose
# parasitic headers are copied and whose reports are linked; one file is then replaced.
make_case() {
  local role full
  mkdir -p "$out/$1/views" "$out/$1/flat"
  for file in "$views"/*.lib "$views"/*.spef "$views"/mci.sdc; do
    ln -s "$(realpath "$file")" "$out/$1/views/$(basename "$file")"
  done
  for pair in $corners; do
    role=${pair%%:*}
    full=${pair#*:}
    ln -s "$(realpath "$work/port_timing_$role.tsv")" "$out/$1/flat/port_timing_$role.tsv"
    mkdir -p "$out/$1/signoff/parasitics" "$out/$1/signoff/timing/func/$full"
    head -n 40 "$signoff/parasitics/$full.spef" > "$out/$1/signoff/parasitics/$full.spef"
    ln -s "$(realpath "$signoff/timing/func/$full/sta.tsv")" "$out/$1/signoff/timing/func/$full/sta.tsv"
  done
  ln -s "$(realpath "$signoff/report.json")" "$out/$1/signoff/report.json"
}

replace() {
  rm -f "$out/$1/$2"
  cat > "$out/$1/$2"
}

run_compare() {
  local name=$1 wanted=$2 reason=${3:-} arguments=() role full
  for pair in $corners; do
    role=${pair%%:*}
    full=${pair#*:}
    arguments+=(--lib "$role=$out/$name/views/mci_$full.lib" --spef "$role=$out/$name/views/mci_$full.spef"
      --flat "$role=$out/$name/flat/port_timing_$role.tsv")
  done
  python3 scripts/compare_view_ports.py --sdc "$out/$name/views/mci.sdc" --def "$def" --signoff "$out/$name/signoff" \
    --signoff-tolerance-ps "${SIGNOFF_TOLERANCE_PS:?}" "${arguments[@]}" --failures "$out/$name.failures" \
    > "$out/$name.txt" 2>&1
  status=$?
  if [ "$name" != good ]; then
    grep -v -x -F -f "$out/good.failures" "$out/$name.failures" > "$out/$name.new"
  fi
  if [ "$wanted" = pass ] && [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  elif [ "$wanted" = fail ] && [ "$status" -ne 0 ] && grep -q -- "$reason" "$out/$name.new"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "compare views: $name wanted $wanted${reason:+ ($reason)}, exit status $status, see $out/$name.txt"
  fi
}

make_case good
run_compare good pass

# The fast view written on the typical corner's parasitics.
make_case fast_on_typ
replace fast_on_typ views/mci_fast_1p32V_m40C.lib < "$fast_on_typ"
run_compare fast_on_typ fail "FAIL fast .* clock-to-output, early: view"

# The slow view under the fast corner's name.
make_case fast_is_slow
replace fast_is_slow views/mci_fast_1p32V_m40C.lib < "$views/mci_slow_1p08V_125C.lib"
run_compare fast_is_slow fail "FAIL fast .*: view .* flat"

# The hand-off's fast parasitics at the typical capacitance.
make_case spef_scale
sed '1,40s/^\*C_UNIT .*/*C_UNIT 1 PF/' "$views/mci_fast_1p32V_m40C.spef" | replace spef_scale views/mci_fast_1p32V_m40C.spef
run_compare spef_scale fail "FAIL fast: parasitics with"

# Sign-off's report without the output slacks.
make_case signoff_no_outputs
grep -v -P '^slack\t(max|min)\toutput ' "$signoff/timing/func/fast_1p32V_m40C/sta.tsv" |
  replace signoff_no_outputs signoff/timing/func/fast_1p32V_m40C/sta.tsv
run_compare signoff_no_outputs fail "no output slack lines"

# Sign-off's report without its reference registers.
make_case signoff_no_reference
grep -v -P '^reference\t' "$signoff/timing/func/slow_1p08V_125C/sta.tsv" |
  replace signoff_no_reference signoff/timing/func/slow_1p08V_125C/sta.tsv
run_compare signoff_no_reference fail "no reference lines"

# One output's slacks missing from sign-off's report.
make_case signoff_no_pix_valid
grep -v -P '^slack\t(max|min)\toutput (setup|hold)\t\S+\t\S+\tpix_valid\t' "$signoff/timing/func/typ_1p20V_25C/sta.tsv" |
  replace signoff_no_pix_valid signoff/timing/func/typ_1p20V_25C/sta.tsv
run_compare signoff_no_pix_valid fail "output pix_valid: sign-off has no"

# Sign-off's setup slack at pix_valid 100 ps larger, so that its clock-to-output leaves the view's bound.
make_case signoff_pix_valid_late
awk -F '\t' -v OFS='\t' '$1 == "slack" && $2 == "max" && $3 == "output setup" && $6 == "pix_valid" { $5 += 0.1 } 1' \
  "$signoff/timing/func/slow_1p08V_125C/sta.tsv" | replace signoff_pix_valid_late signoff/timing/func/slow_1p08V_125C/sta.tsv
run_compare signoff_pix_valid_late fail "FAIL slow pix_valid .*: view .* sign-off"

# No sign-off report at one corner.
make_case signoff_missing
rm "$out/signoff_missing/signoff/timing/func/typ_1p20V_25C/sta.tsv"
run_compare signoff_missing fail "comparison stopped: FileNotFoundError"

# A sign-off run on another layout.
make_case signoff_other_layout
# Every DEF that the run read loses its hash, since an ECO's run reads its frozen start as well.
sed 's/\("[^"]*\.def": "\)[0-9a-f]*"/\10000"/g' "$signoff/report.json" |
  replace signoff_other_layout signoff/report.json
run_compare signoff_other_layout fail "read no file with the sha256"

# The flat timing without one output, whose view arcs then have nothing to be held to.
make_case flat_no_pix_valid
grep -v -P '^output\tpix_valid\t' "$work/port_timing_fast.tsv" | replace flat_no_pix_valid flat/port_timing_fast.tsv
run_compare flat_no_pix_valid fail "output pix_valid: late view arc without a flat path"

# A flat timing line that does not parse.
make_case flat_unparsed
{ cat "$work/port_timing_slow.tsv"; printf 'output\tpix_valid\tmax\n'; } | replace flat_unparsed flat/port_timing_slow.tsv
run_compare flat_unparsed fail "unparsed line"

echo "compare views: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
