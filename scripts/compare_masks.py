import argparse
import multiprocessing
import os
import sys
import time
from collections import Counter
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

# The metal and via masks that a metal-only change may order. Every other layer of the kit counts as a base
# layer, except three back-end layers outside the routing stack, which the change may not touch either.
METAL_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
OTHER_LAYERS = ("MIM", "Vmim", "Passiv")
GDS_HEADER = b"\x00\x06\x00\x02"


class CompareError(Exception):
    pass


# LAYER NAMES
def read_layer_names(path):
    """Layer and purpose of each GDS layer and datatype, from the kit's KLayout layer properties."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer names in {path}: {error}") from None
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "." not in name:
            continue
        numbers = source.split("@")[0].strip().split("/")
        if len(numbers) != 2 or not all(n.isdigit() for n in numbers):
            continue
        layer, purpose = name.split(".", 1)
        names[(int(numbers[0]), int(numbers[1]))] = (layer, purpose)
    if not names:
        raise CompareError(f"{path} names no GDS layers")
    return names


def layer_class(layer):
    if layer in METAL_LAYERS:
        return "metal"
    if layer in OTHER_LAYERS:
        return "other"
    return "base"


# GDS
def read_gds(path):
    try:
        with open(path, "rb") as stream:
            header = stream.read(4)
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}") from None
    if header != GDS_HEADER:
        raise CompareError(f"{path} is no GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells, not 1")
    return layout, tops[0]


def layers_of(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            continue
        found[(info.layer, info.datatype)] = index
    return found


# XOR
# Each worker reads both files into a deep shape store of its own, so that the XOR runs on the hierarchy and a
# cell placed a thousand times is compared once. A deep XOR runs on one core, so the layers are shared out
# among processes, the largest first.
WORKER = {}


def open_files(base_path, eco_path):
    WORKER["files"] = (read_gds(base_path), read_gds(eco_path))
    WORKER["store"] = db.DeepShapeStore()


def xor_layer(key):
    regions = []
    for layout, top in WORKER["files"]:
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), WORKER["store"]))
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        return key, 0.0, None
    dbu = WORKER["files"][0][0].dbu
    box = difference.bbox()
    return key, difference.area() * dbu ** 2, tuple(v * dbu for v in (box.left, box.bottom, box.right, box.top))


# LABELS
# The XOR sees no text. Labels are compared cell by cell, with cells matched by name, so a changed label is
# found, while a label that moves only with its cell is left to the XOR of the cell's shapes.
def labels_of(layout):
    labels = Counter()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                labels[(info.layer, info.datatype, cell.name, shape.text_string, str(shape.text_trans))] += 1
    return labels


def compare(base_path, eco_path, names, processes):
    base_layout, _ = read_gds(base_path)
    eco_layout, _ = read_gds(eco_path)
    if abs(base_layout.dbu - eco_layout.dbu) > 1e-12:
        raise CompareError(f"database units differ ({base_layout.dbu} and {eco_layout.dbu} um)")
    base_layers = layers_of(base_layout)
    eco_layers = layers_of(eco_layout)
    shapes = {}
    for key in set(base_layers) | set(eco_layers):
        layout, layers = (base_layout, base_layers) if key in base_layers else (eco_layout, eco_layers)
        shapes[key] = sum(cell.shapes(layers[key]).size() for cell in layout.each_cell())
    order = sorted(shapes, key=lambda k: (k[1] != 0, -shapes[k]))
    base_labels = labels_of(base_layout)
    eco_labels = labels_of(eco_layout)
    changed_labels = Counter()
    for label, count in ((base_labels - eco_labels) + (eco_labels - base_labels)).items():
        changed_labels[label[:2]] += count

    # A worker that dies breaks the pool and ends the comparison with an error, where a plain pool would wait.
    with ProcessPoolExecutor(processes, multiprocessing.get_context("fork"), open_files, (base_path, eco_path)) as pool:
        results = {key: (area, box) for key, area, box in pool.map(xor_layer, order)}

    rows = []
    for key in sorted(results):
        layer, purpose = names.get(key, ("unknown", "unknown"))
        area, box = results[key]
        rows.append({
            "layer": layer,
            "purpose": purpose,
            "gds": f"{key[0]}/{key[1]}",
            "class": layer_class(layer) if key in names else "unknown",
            "in": ("" if key in base_layers else "eco only") if key in eco_layers else "base only",
            "area": area,
            "box": box,
            "labels": changed_labels[key],
        })
    return rows


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS of the released layout")
    parser.add_argument("eco", help="GDS of the changed layout")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2",
                                                           "libs.tech", "klayout", "tech", "sg13g2.lyp"),
                        help="the kit's KLayout layer properties, for the layer names")
    parser.add_argument("--out", help="file for the report, which is printed too")
    parser.add_argument("--threads", type=int, default=4, help="layers compared at once, one process each")
    args = parser.parse_args()

    if args.out and os.path.exists(args.out):
        os.remove(args.out)
    start = time.monotonic()
    names = read_layer_names(args.layers)
    rows = compare(args.base, args.eco, names, args.threads)
    seconds = time.monotonic() - start

    lines = [f"{'layer':12s} {'purpose':9s} {'gds':>7s} {'class':7s} {'xor_um2':>14s} {'labels':>6s}  where"]
    for row in rows:
        where = row["in"]
        if row["box"] is not None:
            where = (where + " " if where else "") + "({:.2f}, {:.2f}) to ({:.2f}, {:.2f})".format(*row["box"])
        lines.append(f"{row['layer']:12s} {row['purpose']:9s} {row['gds']:>7s} {row['class']:7s} "
                     f"{row['area']:14.4f} {row['labels']:6d}  {where}".rstrip())

    # A label alone orders no mask, but one changed on a base layer means a base cell changed.
    differing = [r for r in rows if r["box"] is not None or r["in"]]
    unknown = [r for r in rows if r["class"] == "unknown"]
    fixed = [r for r in rows if r["class"] in ("base", "other") and (r in differing or r["labels"])]
    masks = [name for name in METAL_LAYERS if any(r["layer"] == name and r["class"] == "metal" for r in differing)]
    lines.append(f"masks: {len(rows)} layers compared in {seconds:.0f} s, {args.base} against {args.eco}")
    for row in unknown:
        lines.append(f"FAIL  layer {row['gds']} is not in {args.layers}")
    for row in fixed:
        lines.append(f"FAIL  {row['class']} layer {row['layer']} {row['purpose']} {row['gds']} differs "
                     f"by {row['area']:.4f} um2 and {row['labels']} labels")
    lines.append("masks: metal and via layers that differ: " + (", ".join(masks) if masks else "none"))
    relabeled = [name for name in METAL_LAYERS if name not in masks
                 and any(r["layer"] == name and r["class"] == "metal" and r["labels"] for r in rows)]
    if relabeled:
        lines.append("masks: metal and via layers whose labels alone differ: " + ", ".join(relabeled))
    if unknown or fixed:
        lines.append(f"masks: {len(fixed)} base or other layers differ, {len(unknown)} layers unknown")
    else:
        lines.append("masks: no base layer differs")
    report = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(report)
    print(report, end="")
    if unknown or fixed:
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"masks: cannot compare: {error}", file=sys.stderr)
        sys.exit(2)
