#!/usr/bin/env python3
# ==========================================================================
# unit_report.py  Unit places, links and wire lengths of a DEF
# ==========================================================================

import argparse
import collections
import math
import re
import sys

from layout_db import LayoutError

# Buffers and inverters outside every unit were added by the flow, or by
# synthesis on a register's inverted output. A link between two units is
# followed through them.
FLOW_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")

# Pins that join every unit alike and say nothing about the data flow
SKIPPED_PINS = {"CLK", "SE", "SI", "GCLK", "clk"}

REPORT_PATH = ["u_quantizer", "u_search", "u_packer", "u_rpt_fifo", "rpt_*"]
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    if re.fullmatch(r"_\d+_", name):
        return "top"
    return None


def pin_unit(name):
    return re.sub(r"\[.*$", "", name).split("_", 1)[0] + "_*"


class Design:
    def __init__(self, path):
        self.units = None
        self.cells = {}
        self.pins = {}
        self.nets = []
        try:
            handle = open(path)
        except OSError as error:
            raise LayoutError(f"cannot read {path}: {error.strerror}")
        with handle:
            self._read(handle)
        for section, present in (("UNITS", self.units), ("COMPONENTS", self.cells),
                                 ("PINS", self.pins), ("NETS", self.nets)):
            if not present:
                raise LayoutError(f"{path} has no {section} section")

    def _read(self, handle):
        section = None
        entry = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) > 3:
                    self.units = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "SPECIALNETS":
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = []
                getattr(self, "_" + section.lower())(text)

    def _components(self, text):
        words = text.replace("(", " ").replace(")", " ").split()
        if len(words) < 3 or words[0] != "-":
            return
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM") and words[index - 1] == "+":
                place = (int(words[index + 1]) / self.units, int(words[index + 2]) / self.units)
        self.cells[words[1].replace("\\", "")] = (words[2], place)

    def _pins(self, text):
        words = text.replace("(", " ").replace(")", " ").split()
        if len(words) < 2 or words[0] != "-":
            return
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                self.pins[words[1].replace("\\", "")] = (int(words[index + 1]) / self.units,
                                                         int(words[index + 2]) / self.units)

    def _nets(self, text):
        head, _, routes = text.partition("+ ROUTED")
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            return
        name = words[1].replace("\\", "")
        ends = [(cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        length = 0
        for path in re.split(r"\bNEW\b", routes):
            previous = None
            for x, y in POINT.findall(path.split("RECT")[0]):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    length += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
        self.nets.append((name, ends, length / self.units))


# --------------------------------------------------------------------------
# Units
# --------------------------------------------------------------------------

def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def print_units(design):
    places = collections.defaultdict(list)
    for name, (master, place) in design.cells.items():
        unit = unit_of(name)
        if unit is None or place is None or master.startswith("fakeram"):
            continue
        places[unit].append(place)
    print("Standard cells by unit (macros left out; extent is the 5th to 95th percentile)")
    print(f"{'unit':<14} {'cells':>7} {'mean_x':>7} {'mean_y':>7} {'x_from':>7} {'x_to':>7} {'y_from':>7} {'y_to':>7}")
    for unit in sorted(places, key=lambda key: -len(places[key])):
        xs = [x for x, _ in places[unit]]
        ys = [y for _, y in places[unit]]
        print(f"{unit:<14} {len(xs):>7} {sum(xs) / len(xs):>7.1f} {sum(ys) / len(ys):>7.1f} "
              f"{percentile(xs, 0.05):>7.1f} {percentile(xs, 0.95):>7.1f} "
              f"{percentile(ys, 0.05):>7.1f} {percentile(ys, 0.95):>7.1f}")
    return places


# --------------------------------------------------------------------------
# Links between units
# --------------------------------------------------------------------------

def logical_nets(design):
    """Nets joined through the flow's buffers, each with its units and wire."""
    parent = list(range(len(design.nets)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def transparent(cell):
        master = design.cells.get(cell, ("", None))[0]
        return unit_of(cell) in (None, "top") and FLOW_BUFFER.match(master)

    by_buffer = collections.defaultdict(list)
    for index, (_, ends, _) in enumerate(design.nets):
        for cell, _ in ends:
            if cell != "PIN" and transparent(cell):
                by_buffer[cell].append(index)
    for indices in by_buffer.values():
        for index in indices[1:]:
            parent[root(index)] = root(indices[0])

    groups = collections.defaultdict(lambda: [collections.defaultdict(list), 0.0])
    for index, (name, ends, length) in enumerate(design.nets):
        group = groups[root(index)]
        group[1] += length
        for cell, pin in ends:
            if cell == "PIN":
                group[0][pin_unit(pin)].append(design.pins.get(pin))
            elif pin not in SKIPPED_PINS and not transparent(cell):
                unit = unit_of(cell)
                if unit is not None:
                    group[0][unit].append(design.cells[cell][1])
    return list(groups.values())


def mean_place(places):
    places = [place for place in places if place is not None]
    if not places:
        return (math.nan, math.nan)
    return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))


def print_links(nets, least):
    pairs = collections.defaultdict(lambda: [0, [], []])
    for units, _ in nets:
        if len(units) > 8:
            continue
        for first in units:
            for second in units:
                if first < second:
                    pair = pairs[(first, second)]
                    pair[0] += 1
                    pair[1].append(mean_place(units[first]))
                    pair[2].append(mean_place(units[second]))
    print()
    print(f"Nets between units (buffers followed; clock, scan and nets over eight units left out; {least} or more)")
    print("Each side's position is the mean of its cells or pins on those nets.")
    print(f"{'unit':<14} {'unit':<14} {'nets':>6} {'x':>7} {'y':>7} {'x':>7} {'y':>7}")
    for (first, second), (count, near, far) in sorted(pairs.items(), key=lambda item: -item[1][0]):
        if count >= least:
            near_x, near_y = mean_place(near)
            far_x, far_y = mean_place(far)
            print(f"{first:<14} {second:<14} {count:>6} {near_x:>7.1f} {near_y:>7.1f} {far_x:>7.1f} {far_y:>7.1f}")


def print_wires(nets, names):
    print()
    print("Routed wire of the nets between the report path's units and pins (nets over eight units left out)")
    print(f"{'unit':<14} {'unit':<14} {'nets':>6} {'wire_um':>9} {'mean_um':>8}")
    total = 0.0
    counted = 0
    for units, length in nets:
        if len(units) > 8:
            continue
        if sum(name in units for name in names) >= 2:
            total += length
            counted += 1
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            count = 0
            wire = 0.0
            for units, length in nets:
                if len(units) <= 8 and first in units and second in units:
                    count += 1
                    wire += length
            if count:
                print(f"{first:<14} {second:<14} {count:>6} {wire:>9.0f} {wire / count:>8.1f}")
    print(f"{'all of them':<29} {counted:>6} {total:>9.0f}")
    return total


def main():
    parser = argparse.ArgumentParser(description="Unit places, links and wire lengths of a DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--links", type=int, default=16, help="least net count of a printed pair")
    args = parser.parse_args()
    try:
        design = Design(args.def_path)
    except LayoutError as error:
        print(f"FAIL: {error}")
        return 1
    print(f"Layout {args.def_path}")
    print()
    places = print_units(design)
    if not places:
        print("FAIL: no placed cell belongs to a unit")
        return 1
    nets = logical_nets(design)
    print_links(nets, args.links)
    routed = sum(length for _, _, length in design.nets)
    if routed == 0:
        print()
        print("The layout is not routed, so no wire lengths are given.")
        return 0
    print_wires(nets, REPORT_PATH)
    return 0


if __name__ == "__main__":
    sys.exit(main())
