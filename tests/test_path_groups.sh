#!/bin/bash
# The path-group report must pass the signed-off layout and fail on a group without paths, on missing or foreign
# inputs, and when its worst slack is not sign-off's.
set -uo pipefail
build=${1:-build/flow}
signoff=${2:-build/signoff-full}
out=${3:-build/tests/path_groups}
threads=${PATHS_THREADS:-2}
mkdir -p "$out"
passed=0
failed=0

run() {
  local name=$1
  shift
  env PATHS_CORNER=slow PATHS_NETLIST="$build/final/mci.v" PATHS_DEF="$build/final/mci.def" \
    PATHS_SDC=constraints/mci_func.sdc PATHS_GROUPS=scripts/path_groups_list.tcl PATHS_SIGNOFF="$signoff" \
    PATHS_CELL_LIBRARY_DIR="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib" PATHS_OUT="$out/$name" "$@" \
    sta -no_splash -threads "$threads" -exit scripts/path_groups.tcl > "$out/$name.log" 2>&1
}

expect_pass() {
  if run "$@"; then
    passed=$((passed + 1))
  else
    echo "path groups: $1 fails"
    failed=$((failed + 1))
  fi
}

# Fails, and the log holds the given message.
expect_fail() {
  local name=$1 message=$2
  shift 2
  if run "$name" "$@"; then
    echo "path groups: $name passes"
    failed=$((failed + 1))
  elif ! grep -qF "$message" "$out/$name.log"; then
    echo "path groups: $name fails without '$message'"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
}

expect_pass good

# A port the block does not have, and tied pins that no path reaches.
cat > "$out/bad_groups.tcl" << 'EOF'
group port_pix {setup hold} "output registers to the pixel pins" {-to {ports pix_*}}
group no_match {setup hold} "a port the block does not have" {-from {ports row2_valid}}
group no_path {setup hold} "the tied bit masks of the row macros" {-to {macro_pins u_fetch_*.u_row*.u_macro A_BM*}}
EOF
expect_fail no_match "no_match: no port matches row2_valid" PATHS_GROUPS="$out/bad_groups.tcl"
if ! grep -q "no_path: no setup path" "$out/no_match.log" || ! grep -q "^port_pix " "$out/no_match.log"; then
  echo "path groups: the bad group file does not report each group"
  failed=$((failed + 1))
fi

mkdir -p "$out/no_spef_signoff"
cp "$signoff/report.json" "$out/no_spef_signoff/"
expect_fail no_spef "no_spef_signoff/parasitics/slow_1p08V_125C.spef is missing" PATHS_SIGNOFF="$out/no_spef_signoff"

# Parasitics that end after the first thousand nets.
mkdir -p "$out/short_signoff/parasitics"
cp "$signoff/report.json" "$out/short_signoff/"
awk '{ print } /^\*END/ && ++nets == 1000 { exit }' "$signoff/parasitics/slow_1p08V_125C.spef" \
  > "$out/short_signoff/parasitics/slow_1p08V_125C.spef"
expect_fail short_spef "leaves loaded nets unannotated" PATHS_SIGNOFF="$out/short_signoff"

expect_fail other_def "is not the layout that" PATHS_DEF="$build/final/mci.v"
expect_fail no_corner "is neither slow nor fast" PATHS_CORNER=typical

# Sign-off's setup figure moved by 100 ps, with its own parasitics.
mkdir -p "$out/moved_signoff"
ln -sfn "$(cd "$signoff" && pwd)/parasitics" "$out/moved_signoff/parasitics"
awk '{ if (match($0, /"setup_slack_func_slow_1p08V_125C_ns": [-0-9.e]+/)) {
         split(substr($0, RSTART, RLENGTH), field, ": ")
         $0 = substr($0, 1, RSTART - 1) field[1] ": " field[2] + 0.1 substr($0, RSTART + RLENGTH) }
       print }' "$signoff/report.json" > "$out/moved_signoff/report.json"
expect_fail moved_figure "cross-check: setup slack differs" PATHS_SIGNOFF="$out/moved_signoff"

echo "path groups: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
