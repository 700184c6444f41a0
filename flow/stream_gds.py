#!/usr/bin/env python3
# ==========================================================================
# stream_gds.py  Routed DEF to GDS with the kit's cell layouts
# ==========================================================================

import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr)
    sys.exit(1)


def layer_map(lyt_path):
    """The LEF/DEF layer map of a KLayout technology file."""
    tree = ElementTree.parse(lyt_path)
    text = tree.findtext("reader-options/lefdef/layer-map")
    if not text:
        fail(f"{lyt_path} has no LEF/DEF layer map")
    return db.LayerMap.from_string(text.replace("layer_map(", "").rstrip(")").replace("';'", "\n").strip("'"))


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--empty", default="fakeram7_", help="prefix of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given in full: the technology file's own count from the
    # DEF's folder, and a missed LEF drops the vias with a warning only.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.layer_map = layer_map(args.lyt)
    config.create_other_layers = False
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    config.dbu = 0.00025
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_via_geometry = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_cell_outlines = True
    config.cell_outline_layer = "DIEAREA"

    layout = db.Layout()
    layout.read(args.def_path, options)

    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1:
        fail(f"expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]

    # Every cell placed in the top must have come with its layout, but for
    # the macros, which stay black boxes with their LEF pins.
    missing = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if not cell.name.startswith(args.empty):
                missing.add(cell.name)
    if missing:
        fail(f"no layout for {', '.join(sorted(missing))}")

    layout.write(args.out)
    print(f"stream_gds: {args.out}, top {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
