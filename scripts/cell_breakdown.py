# ==========================================================================
# cell_breakdown.py  Added cells by kind and stage, either revision
# ==========================================================================

import argparse
import re
import sys
from collections import defaultdict

STAGES_A = ["1_floorplan", "4_pdn", "5_scan", "6_global", "7_placed", "8_cts",
            "8_shift", "9_grt", "10_route", "11_eco", "12_shift"]

# Stages that time scan shift alone, so their hold buffers are shift buffers
SHIFT_STAGES = {"8_shift", "11_shift", "12_shift"}

# Kinds by instance name, first match wins
NAME_KINDS = [
    (r"^(clkbuf_|clkload|clk_bank_leaf_|clk_port_leaf_)", "clock tree"),
    (r"^eco_skew_", "late capture clocks"),
    (r"^scan_en_", "scan enable tree"),
    (r"^scan_out_gate_", "scan-out gates"),
    (r"^(input|output)\d+$|^port_", "port buffers"),
    (r"^hold\d+$", "hold buffers"),
    (r"^(rebuffer|split|load_slew|fanout|wire)\d+$|^max_(cap|length)\d+$", "repair buffers"),
    (r"^(remap|clone)\d+$", "repair logic"),
]

KINDS = ["clock tree", "scan enable tree", "hold buffers, function", "hold buffers, shift",
         "repair buffers", "repair logic", "port buffers", "late capture clocks", "ties",
         "scan-out gates", "other"]


class Cell:
    __slots__ = ("master", "area", "net")

    def __init__(self, master, area, net):
        self.master = master
        self.area = area
        self.net = net


class Listing(dict):
    core_area = None


def read_listing(path):
    """Cells of one stage by name; any fault in the file stops the run."""
    listing = Listing()
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"cell_breakdown: cannot read listing {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("# core_um2 "):
                listing.core_area = float(line.split()[2])
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"cell_breakdown: {path}:{number}: expected name, master, area and net type")
            name, master, area, net = fields
            try:
                listing[name] = Cell(master, float(area), net)
            except ValueError:
                sys.exit(f"cell_breakdown: {path}:{number}: area '{area}' is not a number")
    if not listing:
        sys.exit(f"cell_breakdown: listing {path} holds no cell")
    return listing


def read_stages(folder, stages):
    return {stage: read_listing(f"{folder}/{stage}.txt") for stage in stages}


def is_macro(master):
    return master.startswith("fakeram7_")


def is_physical(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP")) or is_macro(master)


def stage_added(name, stages, listings):
    """First stage from which the cell stays in every later listing."""
    added = stages[-1]
    for stage in reversed(stages):
        if name not in listings[stage]:
            break
        added = stage
    return added


def kind_of(name, cell, stage):
    if cell.master.startswith("TIE"):
        return "ties"
    leaf = name.rsplit(".", 1)[-1]
    for pattern, kind in NAME_KINDS:
        if re.search(pattern, leaf):
            if kind == "hold buffers":
                return "hold buffers, shift" if stage in SHIFT_STAGES else "hold buffers, function"
            return kind
    if cell.net == "CLOCK" and cell.master.startswith(("BUF", "INV", "ICG")):
        return "clock tree"
    return "other"


# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------

def print_table(title, header, rows, markdown):
    print(title)
    print()
    if markdown:
        print("| " + " | ".join(header) + " |")
        print("|" + "|".join("---" if index == 0 else "---:" for index in range(len(header))) + "|")
        for row in rows:
            print("| " + " | ".join(row) + " |")
    else:
        widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
        for row in [header] + rows:
            cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
            print("  ".join(cells).rstrip())
    print()


def kind_table(title, columns, table, fmt, markdown):
    kinds = [kind for kind in KINDS if any(table[kind][column] for column in columns)]
    rows = []
    for kind in kinds:
        values = [table[kind][column] for column in columns]
        rows.append([kind] + [fmt(value) for value in values] + [fmt(sum(values))])
    totals = [sum(table[kind][column] for kind in kinds) for column in columns]
    rows.append(["total"] + [fmt(value) for value in totals] + [fmt(sum(totals))])
    print_table(title, ["kind"] + columns + ["total"], rows, markdown)


def count(value):
    return f"{int(value):,}"


def area(value):
    return f"{value:,.1f}"


def main():
    parser = argparse.ArgumentParser(description="Cells that the flow adds, by kind and stage")
    parser.add_argument("--cells", required=True, help="folder of the per-stage listings")
    parser.add_argument("--stages", default=",".join(STAGES_A),
                        help="stages of the run in order, comma separated; the last is the final database")
    parser.add_argument("--reference", help="listing of the synthesized netlist; default the first stage's")
    parser.add_argument("--origin", help="folder of the listings of the revision that this run starts from")
    parser.add_argument("--origin-stages", default=",".join(STAGES_A), help="stages of that revision, in order")
    parser.add_argument("--markdown", action="store_true", help="tables in Markdown")
    args = parser.parse_args()

    stages = args.stages.split(",")
    listings = read_stages(args.cells, stages)
    final_stage = stages[-1]
    final = listings[final_stage]
    reference = read_listing(args.reference) if args.reference else listings[stages[0]]
    synthesized = {name: cell for name, cell in reference.items() if not is_physical(cell.master)}

    origin_stages = args.origin_stages.split(",")
    origin = read_stages(args.origin, origin_stages) if args.origin else None

    # ----------------------------------------------------------------------
    # Cells of the final database by kind and stage
    # ----------------------------------------------------------------------

    # Cells present from the first stage on and not synthesized came with
    # the database that the run started from.
    inherited_label = "inherited"
    counts = defaultdict(lambda: defaultdict(int))
    areas = defaultdict(lambda: defaultdict(float))
    origin_counts = defaultdict(lambda: defaultdict(int))
    origin_areas = defaultdict(lambda: defaultdict(float))
    reused = 0
    synth_kept = 0
    synth_area_now = 0.0
    synth_area_then = 0.0
    taps = 0
    macros = 0
    tap_area = 0.0
    macro_area = 0.0
    hold_masters = defaultdict(lambda: defaultdict(int))
    hold_areas = defaultdict(float)

    for name, cell in final.items():
        if is_macro(cell.master):
            macros += 1
            macro_area += cell.area
            continue
        if is_physical(cell.master):
            taps += 1
            tap_area += cell.area
            continue
        if name in synthesized:
            synth_kept += 1
            synth_area_now += cell.area
            synth_area_then += synthesized[name].area
            continue

        stage = stage_added(name, stages, listings)
        if any(name in listings[earlier] for earlier in stages[:stages.index(stage)]):
            reused += 1
        column = stage
        kind_stage = stage
        if stage == stages[0]:
            column = inherited_label
            if origin is not None:
                kind_stage = stage_added(name, origin_stages, origin)
                if name not in origin[origin_stages[-1]]:
                    kind_stage = "unknown"
        kind = kind_of(name, cell, kind_stage)
        counts[kind][column] += 1
        areas[kind][column] += cell.area
        if column == inherited_label:
            origin_counts[kind][kind_stage] += 1
            origin_areas[kind][kind_stage] += cell.area
        if kind.startswith("hold buffers"):
            hold_masters[cell.master][kind] += 1
            hold_areas[cell.master] += cell.area

    standard = len(final) - taps - macros
    standard_area = sum(cell.area for cell in final.values() if not is_physical(cell.master))
    synth_area = sum(cell.area for cell in synthesized.values())

    print(f"Synthesized cells (reference listing)   {len(synthesized):8,d}  {synth_area:10,.1f} um2")
    print(f"  kept in {final_stage:<31s}{synth_kept:8,d}  {synth_area_then:10,.1f} um2 as synthesized, "
          f"{synth_area_now:,.1f} um2 now")
    print(f"  removed                               {len(synthesized) - synth_kept:8,d}")
    print(f"Standard cells in {final_stage:<22s}{standard:8,d}  {standard_area:10,.1f} um2")
    print(f"Taps and boundary cells                 {taps:8,d}  {tap_area:10,.1f} um2")
    print(f"Macros                                  {macros:8,d}  {macro_area:10,.1f} um2")
    if final.core_area:
        print(f"Core                                              {final.core_area:10,.1f} um2")
        print(f"Utilization, standard cells             {100.0 * standard_area / final.core_area:8.2f} %")
        print(f"Utilization, cells, taps and macros     "
              f"{100.0 * (standard_area + tap_area + macro_area) / final.core_area:8.2f} %")
    print(f"Added names that an earlier stage had removed, counted at their return: {reused}")
    print()

    columns = ([inherited_label] if any(counts[kind][inherited_label] for kind in counts) else []) + \
              [stage for stage in stages[1:] if any(counts[kind][stage] for kind in counts)]
    kind_table(f"Added cells kept in {final_stage}, count", columns, counts, count, args.markdown)
    kind_table(f"Added cells kept in {final_stage}, area um2", columns, areas, area, args.markdown)

    if origin is not None and columns and columns[0] == inherited_label:
        origin_columns = [stage for stage in origin_stages + ["unknown"]
                          if any(origin_counts[kind][stage] for kind in origin_counts)]
        kind_table("Inherited cells by the stage of the earlier revision that added them, count",
                   origin_columns, origin_counts, count, args.markdown)
        kind_table("Inherited cells by the stage of the earlier revision that added them, area um2",
                   origin_columns, origin_areas, area, args.markdown)

    # ----------------------------------------------------------------------
    # Gross changes per stage
    # ----------------------------------------------------------------------

    rows = [["reference", "", "", count(len(synthesized)), area(synth_area)]]
    previous = synthesized
    for stage in stages:
        current = {name: cell for name, cell in listings[stage].items() if not is_physical(cell.master)}
        added = sum(1 for name in current if name not in previous)
        removed = sum(1 for name in previous if name not in current)
        rows.append([stage, count(added), count(removed), count(len(current)),
                     area(sum(cell.area for cell in current.values()))])
        previous = current
    print_table("Gross changes per stage, standard cells, cells removed again later included",
                ["stage", "added", "removed", "cells", "area um2"], rows, args.markdown)

    # ----------------------------------------------------------------------
    # Hold buffers by master
    # ----------------------------------------------------------------------

    hold_kinds = ["hold buffers, function", "hold buffers, shift"]
    rows = []
    for master in sorted(hold_masters, key=lambda master: -sum(hold_masters[master].values())):
        numbers = [hold_masters[master][kind] for kind in hold_kinds]
        rows.append([master] + [count(number) for number in numbers] + [count(sum(numbers)), area(hold_areas[master])])
    totals = [sum(hold_masters[master][kind] for master in hold_masters) for kind in hold_kinds]
    rows.append(["total"] + [count(number) for number in totals] + [count(sum(totals)), area(sum(hold_areas.values()))])
    print_table(f"Hold buffers kept in {final_stage}, by master", ["master", "function", "shift", "cells", "area um2"],
                rows, args.markdown)

if __name__ == "__main__":
    main()
