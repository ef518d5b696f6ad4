#!/bin/sh
# The mask comparison must pass on a layout against itself and on an added Metal2 shape, and fail on a moved cell,
# a changed label on a base layer, a file it cannot read and a layer outside the kit's list.
set -u
gds=${1:-build/flow/final/mci.gds}
out=${2:-build/tests/masks}
threads=${MASK_THREADS:-4}
python=${PYTHON_EXE:-python3}
mkdir -p "$out"
passed=0
failed=0

expect() {
  name=$1
  wanted_status=$2
  status=$3
  message=$4
  if [ "$status" -eq "$wanted_status" ] && grep -q -F -- "$message" "$out/$name.txt"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "$name: exit status $status, wanted $wanted_status with '$message', see $out/$name.txt"
  fi
}

compare() {
  name=$1
  "$python" scripts/compare_masks.py "$2" "$3" --threads "$threads" > "$out/$name.txt" 2>&1
}

# SCRATCH COPIES
# One cell moved by a site, a Metal2 rectangle added, and small layouts with changed labels or a layer the kit
# lacks.
cat > "$out/copies.py" <<'END'
import sys

import klayout.db as db

source, out = sys.argv[1:3]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
moved = next(i for i in top.each_inst() if i.cell.name == "sg13g2_nand2_1")
print(f"moved {moved.cell.name} at {moved.trans} by 0.48 um")
moved.transform(db.Trans(db.Vector(480, 0)))
layout.write(f"{out}/moved.gds")

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
top.shapes(layout.layer(10, 0)).insert(db.Box(100000, 100000, 102000, 100200))
layout.write(f"{out}/metal2.gds")

for name, extra, label in (("small", None, "VDD"), ("unknown_layer", (255, 0), "VDD"),
                           ("unknown_datatype", (10, 7), "VDD"), ("relabeled", None, "VSS")):
    layout = db.Layout()
    top = layout.create_cell("small")
    top.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000))
    top.shapes(layout.layer(63, 0)).insert(db.Text(label, db.Trans(db.Vector(100, 100))))
    top.shapes(layout.layer(8, 25)).insert(db.Text(label, db.Trans(db.Vector(100, 100))))
    if extra:
        top.shapes(layout.layer(*extra)).insert(db.Box(0, 0, 500, 500))
    layout.write(f"{out}/{name}.gds")
END
"$python" "$out/copies.py" "$gds" "$out" > "$out/copies.txt" 2>&1 || { cat "$out/copies.txt"; failed=$((failed + 1)); }
head -c 100000 "$gds" > "$out/truncated.gds"
printf 'not a layout\n' > "$out/text.gds"

# FULL LAYOUT
compare identical "$gds" "$gds"
expect identical 0 $? "masks: metal and via layers that differ: none"

compare moved "$gds" "$out/moved.gds"
expect moved 1 $? "FAIL  base layer Activ drawing 1/0 differs"

compare metal2 "$gds" "$out/metal2.gds"
status=$?
expect metal2 0 $status "masks: metal and via layers that differ: Metal2"
expect metal2 0 $status "masks: no base layer differs"

# BAD INPUTS
compare truncated "$out/small.gds" "$out/truncated.gds"
expect truncated 2 $? "masks: cannot compare: cannot read $out/truncated.gds"

compare text "$out/text.gds" "$out/small.gds"
expect text 2 $? "masks: cannot compare: $out/text.gds is no GDS file"

compare missing "$out/small.gds" "$out/missing.gds"
expect missing 2 $? "masks: cannot compare: cannot read $out/missing.gds"

compare relabeled "$out/small.gds" "$out/relabeled.gds"
status=$?
expect relabeled 1 $status "FAIL  base layer TEXT drawing 63/0 differs by 0.0000 um2 and 2 labels"
expect relabeled 1 $status "masks: metal and via layers whose labels alone differ: Metal1"

compare unknown_layer "$out/small.gds" "$out/unknown_layer.gds"
expect unknown_layer 1 $? "FAIL  layer 255/0 is not in"

compare unknown_datatype "$out/small.gds" "$out/unknown_datatype.gds"
expect unknown_datatype 1 $? "FAIL  layer 10/7 is not in"

"$python" scripts/compare_masks.py "$out/small.gds" "$out/small.gds" --layers "$out/text.gds" > "$out/no_names.txt" 2>&1
expect no_names 2 $? "masks: cannot compare: cannot read the layer names in $out/text.gds"

rm -f "$out"/*.gds
echo "masks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
