#!/usr/bin/env python3
# ==========================================================================
# netlist_stats.py  Cell counts by top-level unit of a netlist
# ==========================================================================

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def unit_of(name):
    name = name.lstrip("\\")
    return name.split(".", 1)[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, help="fail above this percent of SLVT cells")
    args = parser.parse_args()

    try:
        lines = open(args.netlist)
    except OSError as error:
        print(f"FAIL: {error}")
        sys.exit(1)

    cells = collections.Counter()
    flops = collections.Counter()
    slvt = collections.Counter()
    macros = collections.Counter()
    for line in lines:
        found = CELL.match(line)
        if not found or found.group(1) in KEYWORDS:
            continue
        master, name = found.groups()
        unit = unit_of(name)
        if master.startswith("fakeram"):
            macros[unit] += 1
            continue
        cells[unit] += 1
        if re.match(r"(DFF|SDF)", master):
            flops[unit] += 1
        if master.endswith("_SL"):
            slvt[unit] += 1

    if not cells:
        print(f"FAIL: {args.netlist} holds no cells")
        sys.exit(1)

    print(f"{'unit':<16} {'cells':>8} {'flops':>8} {'SLVT %':>7} {'macros':>7}")
    for unit in sorted(cells, key=lambda u: -cells[u]):
        print(f"{unit:<16} {cells[unit]:8d} {flops[unit]:8d} {100.0 * slvt[unit] / cells[unit]:7.1f} {macros[unit]:7d}")
    total = sum(cells.values())
    share = 100.0 * sum(slvt.values()) / total
    print(f"{'total':<16} {total:8d} {sum(flops.values()):8d} {share:7.1f} {sum(macros.values()):7d}")

    if args.max_slvt is not None and share > args.max_slvt:
        print(f"FAIL: SLVT share {share:.1f}% is over {args.max_slvt:g}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
