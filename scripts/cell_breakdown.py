# ==========================================================================
# cell_breakdown.py  Added cells by kind and stage of appearance
# ==========================================================================

import argparse
import re
import sys
from collections import defaultdict

STAGES = ["1_floorplan", "4_pdn", "5_scan", "6_global", "7_placed", "8_cts",
          "8_shift", "9_grt", "10_route", "11_eco"]

# Kinds by instance name, first match wins. Hold buffers take the stage
# they appear in, since the shift stage repairs scan shift alone.
NAME_KINDS = [
    (r"^(clkbuf_|clkload|clk_bank_leaf_|clk_port_leaf_)", "clock tree"),
    (r"^eco_skew_", "late capture clocks"),
    (r"^scan_en_", "scan enable tree"),
    (r"^scan_out_gate_", "scan-out gates"),
    (r"^(input|output)\d+$|^port_", "port buffers"),
    (r"^hold\d+$", "hold buffers"),
    (r"^rebuffer\d+$|^split\d+$|^load_slew\d+$|^max_(cap|length)\d+$|^wire\d+$", "repair buffers"),
    (r"^remap\d+$", "repair logic"),
    (r"^clone\d+$", "repair logic"),
]


class Cell:
    __slots__ = ("master", "area", "net")

    def __init__(self, master, area, net):
        self.master = master
        self.area = area
        self.net = net


def read_listing(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            name, master, area, net = line.split()
            cells[name] = Cell(master, float(area), net)
    return cells


def is_physical(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP")) or master.startswith("fakeram7_")


def kind_of(name, cell, stage):
    if cell.master.startswith("TIE"):
        return "ties"
    leaf = name.rsplit(".", 1)[-1]
    for pattern, kind in NAME_KINDS:
        if re.search(pattern, leaf):
            if kind == "hold buffers":
                return "hold buffers, shift" if stage == "8_shift" else "hold buffers, function"
            return kind
    if cell.net == "CLOCK" and cell.master.startswith(("BUF", "INV", "ICG")):
        return "clock tree"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="folder of the per-stage listings")
    parser.add_argument("--final", default="11_eco")
    args = parser.parse_args()

    stages_read = STAGES[:STAGES.index(args.final) + 1]
    listings = {}
    for stage in stages_read:
        try:
            listings[stage] = read_listing(f"{args.cells}/{stage}.txt")
        except OSError as error:
            sys.exit(f"cell_breakdown: {error}")
    final = listings[args.final]
    synthesized = {name for name, cell in listings["1_floorplan"].items() if not is_physical(cell.master)}

    # Stage of first appearance of every cell
    first_seen = {}
    for stage in stages_read:
        for name in listings[stage]:
            first_seen.setdefault(name, stage)

    # ----------------------------------------------------------------------
    # Cells of the final database by kind and stage
    # ----------------------------------------------------------------------

    added_stages = stages_read[1:]
    counts = defaultdict(lambda: defaultdict(int))
    areas = defaultdict(lambda: defaultdict(float))
    synth_kept = 0
    synth_area_now = 0.0
    synth_area_then = 0.0
    taps = 0
    for name, cell in final.items():
        if cell.master.startswith("fakeram7_"):
            continue
        if cell.master.startswith("TAPCELL"):
            taps += 1
            continue
        if name in synthesized:
            synth_kept += 1
            synth_area_now += cell.area
            synth_area_then += listings["1_floorplan"][name].area
            continue
        stage = first_seen[name]
        kind = kind_of(name, cell, stage)
        counts[kind][stage] += 1
        areas[kind][stage] += cell.area

    synth_total = len(synthesized)
    synth_area = sum(listings["1_floorplan"][name].area for name in synthesized)
    standard = sum(1 for cell in final.values() if not is_physical(cell.master))

    print(f"Synthesized cells          {synth_total:8d}  {synth_area:10.1f} um2")
    print(f"  kept in {args.final:<17s}{synth_kept:8d}  {synth_area_then:10.1f} um2 as synthesized, "
          f"{synth_area_now:.1f} um2 after resizing")
    print(f"  removed by repair        {synth_total - synth_kept:8d}")
    print(f"Standard cells in {args.final:<9s}{standard:8d}  taps {taps}")
    print()

    stages = [stage for stage in added_stages if any(counts[kind][stage] for kind in counts)]
    kinds = sorted(counts, key=lambda kind: -sum(areas[kind].values()))
    width = max(len(kind) for kind in kinds + ["total"]) + 2

    for title, table, fmt in (("Added cells kept in the final database, count", counts, "{:9d}"),
                              ("Added cells kept in the final database, area um2", areas, "{:9.1f}")):
        print(title)
        print("kind".ljust(width) + "".join(f"{stage:>9s}" for stage in stages) + f"{'total':>10s}")
        totals = defaultdict(float)
        for kind in kinds:
            row = [table[kind][stage] for stage in stages]
            for stage, value in zip(stages, row):
                totals[stage] += value
            print(kind.ljust(width) + "".join(fmt.format(value) for value in row) + " " + fmt.format(sum(row)))
        row = [totals[stage] for stage in stages]
        cast = int if "count" in title else float
        print("total".ljust(width) + "".join(fmt.format(cast(value)) for value in row) + " " + fmt.format(cast(sum(row))))
        print()

    # ----------------------------------------------------------------------
    # Gross changes per stage
    # ----------------------------------------------------------------------

    print("Gross changes per stage (all kinds, including cells removed again later)")
    print(f"{'stage':<12s}{'added':>9s}{'removed':>9s}{'cells':>9s}{'area um2':>11s}")
    previous = None
    for stage in stages_read:
        current = listings[stage]
        cells = [cell for cell in current.values() if not is_physical(cell.master)]
        area = sum(cell.area for cell in cells)
        if previous is None:
            print(f"{stage:<12s}{'':>9s}{'':>9s}{len(cells):9d}{area:11.1f}")
        else:
            added = sum(1 for name, cell in current.items() if name not in previous and not is_physical(cell.master))
            removed = sum(1 for name, cell in previous.items() if name not in current and not is_physical(cell.master))
            print(f"{stage:<12s}{added:9d}{removed:9d}{len(cells):9d}{area:11.1f}")
        previous = current


if __name__ == "__main__":
    main()
