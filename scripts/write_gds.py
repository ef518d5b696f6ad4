import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' and macros' drawn views.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's reader options hold the map file by a relative name, and the DEF reader looks for
    # relative LEF paths from the DEF's folder. Every path is made absolute, so the DEF can lie anywhere
    # without losing its vias.
    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # DRAWN VIEWS
    # Each cell that the DEF placed holds only its LEF abstract. Reading the kit's GDS over it replaces that
    # content with the drawn cell, and the GDS cells that nothing places are dropped again.
    placed = set()
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if not name.startswith(config.via_cellname_prefix):
            placed.add(name)
    drawn = set()
    overwrite = db.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        drawn.update(cell.name for cell in library.each_cell())
        layout.read(gds, overwrite)
    missing = sorted(placed - drawn)
    if missing:
        sys.exit("write_gds: no drawn view for " + ", ".join(missing))
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # LAYERS
    # A layer that the map gives no GDS number cannot be written; an empty one is dropped, any other is an error.
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.layer >= 0:
            continue
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if shapes:
            sys.exit(f"write_gds: {shapes} shapes on layer {info.name}, which has no GDS number")
        layout.delete_layer(index)

    layout.write(args.out)
    print(f"write_gds: {top.name} with {len(placed)} drawn cells to {args.out}")


if __name__ == "__main__":
    main()
