#!/usr/bin/env python3
# ==========================================================================
# utilization.py  Core utilization and threshold shares of a layout
# ==========================================================================

import argparse
import collections

from layout_db import Layout, LayoutError, fail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="percent of logic instances")
    parser.add_argument("--max-util", type=float, default=75.0, help="percent of the core")
    parser.add_argument("--unplaced", action="store_true",
                        help="count unplaced cells too, for a floorplan before placement")
    args = parser.parse_args()

    try:
        layout = Layout(args.def_path, args.lef)
    except LayoutError as error:
        fail(error)

    areas = collections.Counter()
    counts = collections.Counter()
    for component in layout.components.values():
        master = layout.master(component)
        if component.status == "UNPLACED" and not args.unplaced:
            fail(f"{component.name} is not placed")
        if master.is_macro:
            kind = "macro"
        elif master.is_tap:
            kind = "tap"
        elif master.name.startswith(("FILLER", "DECAP")):
            continue
        else:
            kind = "slvt" if master.name.endswith("_SL") else "rvt" if master.name.endswith("_R") else "other"
        areas[kind] += master.area
        counts[kind] += 1

    x0, y0, x1, y1 = layout.core()
    core_area = (x1 - x0) * (y1 - y0)
    used = sum(areas.values())
    utilization = 100.0 * used / core_area
    logic = counts["slvt"] + counts["rvt"] + counts["other"]
    if logic == 0:
        fail("the layout has no standard cells")
    slvt_share = 100.0 * counts["slvt"] / logic
    rvt_share = 100.0 * counts["rvt"] / logic

    print(f"{'core':<18} {x1 - x0:10.3f} x {y1 - y0:.3f} um  {core_area:12.1f} um2")
    print(f"{'cells':<18} {logic:10d}  {areas['slvt'] + areas['rvt'] + areas['other']:12.1f} um2")
    print(f"{'taps':<18} {counts['tap']:10d}  {areas['tap']:12.1f} um2")
    print(f"{'macros':<18} {counts['macro']:10d}  {areas['macro']:12.1f} um2")
    print(f"{'utilization':<18} {utilization:10.2f} %")
    print(f"{'SLVT share':<18} {slvt_share:10.2f} %  ({counts['slvt']} of {logic})")
    print(f"{'RVT share':<18} {rvt_share:10.2f} %  ({counts['rvt']} of {logic})")

    if slvt_share > args.max_slvt:
        fail(f"SLVT share {slvt_share:.2f}% is over {args.max_slvt:g}%")
    if utilization > args.max_util:
        fail(f"utilization {utilization:.2f}% is over {args.max_util:g}%")
    print("PASS")


if __name__ == "__main__":
    main()
