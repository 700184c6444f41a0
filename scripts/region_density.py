#!/usr/bin/env python3
# ==========================================================================
# region_density.py  Cell density of the bands and their east parts
# ==========================================================================

import argparse
import sys

from def_places import Placement
from layout_db import LayoutError, read_lefs, kit_lefs

EDGE_GAP = 1.0  # um between a band macro and its core edge


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def main():
    parser = argparse.ArgumentParser(description="Cell area over the free area of each region")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef or kit_lefs())
        layout = Placement(args.def_path)
    except LayoutError as error:
        fail(error)

    unknown = sorted({i.master for i in layout.instances} - masters.keys())
    if unknown:
        fail(f"masters without LEF: {unknown[:5]}")
    unplaced = [i.name for i in layout.instances if i.status == "UNPLACED"]
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, {unplaced[0]} first")

    # Bands from the macros on the north and south core edges
    core_x0, core_y0, core_x1, core_y1 = layout.core()
    macros = [i.box(masters[i.master]) for i in layout.instances if masters[i.master].is_macro]
    south = [box for box in macros if box[1] - core_y0 < EDGE_GAP]
    north = [box for box in macros if core_y1 - box[3] < EDGE_GAP]
    if not south or not north:
        fail("no macro band on the north or south core edge")
    band_east = max(box[2] for box in south + north)
    south_top = max(box[3] for box in south)
    north_bottom = min(box[1] for box in north)
    if not core_y0 < south_top < north_bottom < core_y1 or band_east >= core_x1:
        fail("the macro bands leave no centre band or no east part")

    regions = [
        ("North, bands", (core_x0, north_bottom, band_east, core_y1)),
        ("North, east", (band_east, north_bottom, core_x1, core_y1)),
        ("Centre, bands", (core_x0, south_top, band_east, north_bottom)),
        ("Centre, east", (band_east, south_top, core_x1, north_bottom)),
        ("South, bands", (core_x0, core_y0, band_east, south_top)),
        ("South, east", (band_east, core_y0, core_x1, south_top)),
    ]

    # Cells and taps, fillers and decaps left out
    cells = []
    for instance in layout.instances:
        master = masters[instance.master]
        if master.is_macro or master.name.startswith(("FILLER", "DECAP")):
            continue
        cells.append(instance.box(master))
    if not cells:
        fail("the layout has no standard cells")

    print(f"bands end at x = {band_east:.3f} um, centre band from y = {south_top:.3f} to {north_bottom:.3f} um")
    print(f"{'region':<16} {'free um2':>10} {'cells um2':>10} {'density':>8}")
    for name, region in regions:
        free = overlap(region, region) - sum(overlap(region, box) for box in macros)
        if free <= 0:
            fail(f"{name} has no free area")
        used = sum(overlap(region, box) for box in cells)
        print(f"{name:<16} {free:10.1f} {used:10.1f} {100.0 * used / free:7.1f}%")


if __name__ == "__main__":
    main()
