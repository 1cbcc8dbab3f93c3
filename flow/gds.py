"""Stream the final DEF to GDS with KLayout: the kit's cell layouts merged in,
the memories as empty cells, top-level pins and labels on the kit's layers."""

import argparse
import re
import sys

import klayout.db as db

# ASAP7 layer numbers: drawn metal on datatype 0, pins on 251, labels on 2
METALS = {"M1": 19, "M2": 20, **{f"M{n}": 10 * n for n in range(3, 10)}}
VIAS = {"V0": 18, "V1": 21, **{f"V{n}": 10 * n + 5 for n in range(2, 10)}}


def layer_map():
    entries = ["BOUNDARY : 100/0", "DIEAREA : 235/0", "GATE : 7/0", "COMP : 101/0"]
    for name, number in METALS.items():
        entries += [f"{name} : {number}/0", f"{name}.PIN : {number}/251", f"{name}.LABEL : {number}/2"]
    entries += [f"{name} : {number}/0" for name, number in VIAS.items()]
    return db.LayerMap.from_string("\n".join(entries))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell layouts")
    parser.add_argument("--black-box", default="", help="cells written empty, having no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.00025
    config.layer_map = layer_map()
    config.read_all_layers = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "BOUNDARY"
    config.produce_via_geometry = True
    config.via_geometry_datatype = 0
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_routing = True
    config.routing_datatype = 0
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_net_names = False
    config.produce_inst_names = False
    config.lef_files = args.lef
    config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # The cells' LEF views give way to their layouts, and vias stay as
    # read. The kit has no layout for the memories: their cells stay empty,
    # which sign-off takes as black boxes and checks against their LEF pins.
    black_box = re.compile(args.black_box) if args.black_box else None
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or "_DEF_" in cell.name:
            continue
        if black_box and black_box.fullmatch(cell.name):
            empty.append(cell.name)
        cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # only what the top cell uses
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(args.top).copy_tree(top)

    errors = 0
    for cell in final.each_cell():
        if cell.is_empty() and cell.name != args.top and cell.name not in empty:
            print(f"gds: error: cell {cell.name} has no layout")
            errors += 1
    for cell in final.top_cells():
        if cell.name != args.top:
            print(f"gds: error: orphan cell {cell.name}")
            errors += 1
    final.write(args.out)
    print(f"gds: {args.out}, {sum(1 for _ in final.each_cell())} cells, black boxes: {', '.join(sorted(empty)) or 'none'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
