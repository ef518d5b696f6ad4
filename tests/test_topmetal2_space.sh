#!/bin/bash
# The TopMetal2 wide-line space deck gives the expected markers on each layout that tests/cases/topmetal2_space.py
# writes, and the marker list fails on a marker, on a file it can't parse and on a missing file.
set -uo pipefail
out=$(realpath -m "${1:-build/tests/topmetal2_space}")
deck=rules/topmetal2_wide_space.drc
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

check() {
  if [ "$2" = "$3" ]; then
    passed=$((passed + 1))
  else
    echo "FAIL $1: got $2, expected $3"
    failed=$((failed + 1))
  fi
}

command -v klayout > /dev/null || { echo "test topmetal2 space: no klayout" >&2; exit 1; }
"${PYTHON_EXE:-python3}" tests/cases/topmetal2_space.py "$out" || { echo "test topmetal2 space: no cases" >&2; exit 1; }
while IFS=$'\t' read -r name expected; do
  if ! klayout -b -r "$deck" -rd input="$out/$name.gds" -rd top_cell=mci -rd report="$out/$name.lyrdb" \
    > "$out/$name.log" 2>&1; then
    check "$name (deck)" "crashed" "ran"
    continue
  fi
  check "$name" "$(python3 scripts/drc_markers.py "$out/$name.lyrdb" --count)" "$expected"
  python3 scripts/drc_markers.py "$out/$name.lyrdb" > /dev/null
  status=$?
  check "$name (status)" "$status" "$([ "$expected" = 0 ] && echo 0 || echo 1)"
done < "$out/expected.tsv"

# A marker list that can't be read fails with status 2
printf '<report-database><categories/>' > "$out/broken.lyrdb"
python3 scripts/drc_markers.py "$out/broken.lyrdb" > /dev/null 2>&1
check "unparsable report" "$?" 2
python3 scripts/drc_markers.py "$out/missing.lyrdb" > /dev/null 2>&1
check "missing report" "$?" 2
printf '<report-database><categories/></report-database>' > "$out/no_items.lyrdb"
python3 scripts/drc_markers.py "$out/no_items.lyrdb" > /dev/null 2>&1
check "report without items" "$?" 2

echo "test topmetal2 space: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
