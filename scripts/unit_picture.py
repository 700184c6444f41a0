#!/usr/bin/env python3
# ==========================================================================
# unit_picture.py  Picture of macros, units and pin groups
# ==========================================================================

import argparse
import collections
import os
import re
import sys

from def_places import Placement
from layout_db import LayoutError, kit_lefs, read_lefs

try:
    import klayout.db as kdb
    import klayout.lay as klay
except ImportError:
    kdb = klay = None

UNIT_COLOURS = {
    "u_mac_array":  0x4e79a7,
    "u_search":     0xf28e2b,
    "u_quantizer":  0xe15759,
    "u_chan_store": 0x76b7b2,
    "u_ingest":     0x59a14f,
    "u_packer":     0xedc948,
    "u_rpt_fifo":   0xb07aa1,
    "u_regs":       0xff9da7,
    "u_ctrl":       0x9c755f,
}
SPARE_COLOURS = [0x17becf, 0xbcbd22, 0x8c564b, 0xe377c2, 0x2ca02c, 0xd62728]
TOP_COLOUR    = 0x6b6ecf
BUFFER_COLOUR = 0xb4b4b4
TAP_COLOUR    = 0x646464

MACRO_COLOURS = [0x1f2d6b, 0x8b1a1a, 0x1a6b2d, 0x6b1a6b]

PIN_GROUPS = [
    ("chn_*",           r"^chn_",              0x2ca02c),
    ("rpt_*",           r"^rpt_",              0xd62728),
    ("sb_*",            r"^sb_",               0x9467bd),
    ("scan, test_mode", r"^(scan_|test_mode)", 0xff7f0e),
    ("clocks, resets",  r"^(clk|rst)",         0x000000),
]
OTHER_PINS = ("other", 0x7f7f7f)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def unit_of(name, master):
    """Top-level unit of an instance, or the group it is drawn in."""
    if master.is_tap:
        return "taps"
    if "." in name:
        return name.split(".", 1)[0]
    if re.fullmatch(r"_\d+_", name):
        return "top level"
    return "buffers"


def read_regions(path):
    """Boxes of the DEF's placement regions, by name."""
    regions = {}
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "REGIONS":
            inside = True
        elif words[0] == "COMPONENTS" or (inside and words[:2] == ["END", "REGIONS"]):
            break
        elif inside and words[0] == "-":
            numbers = [int(value) for value in re.findall(r"-?\d+", line.split(None, 2)[2])]
            regions[words[1]] = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]
    return regions


def pin_group(name):
    for label, pattern, colour in PIN_GROUPS:
        if re.match(pattern, name):
            return label, colour
    return OTHER_PINS


class Canvas:
    """One klayout layer for each colour, drawn in layer order."""

    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.styles = []

    def layer(self, fill, frame=None, hollow=False, width=1, on_top=False):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((on_top, index, fill, fill if frame is None else frame, hollow, width))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))

    def text(self, layer, string, x, y, size, upright=False):
        turn = kdb.DTrans.R90 if upright else kdb.DTrans.R0
        text = kdb.DText(string, kdb.DTrans(turn, kdb.DVector(x, y)))
        text.size = size
        self.top.shapes(layer).insert(text)

    def save(self, path, area, width):
        view = klay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-font", "2"), ("apply-text-trans", "true"),
                           ("text-color", "#000000"), ("no-stipple", "false")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.clear_layers()
        for _, index, fill, frame, hollow, line in sorted(self.styles, key=lambda style: style[0]):
            props = klay.LayerProperties()
            props.source_layer_index = index
            props.source_cellview = 0
            props.fill_color = fill
            props.frame_color = frame
            props.dither_pattern = 1 if hollow else 0
            props.width = line
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        height = round(width * area.height() / area.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, area, False)


def main():
    parser = argparse.ArgumentParser(description="Macros, cells by unit and pin groups of a DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900, help="pixels")
    args = parser.parse_args()

    if kdb is None:
        fail("the klayout Python module is missing (run with the Python that has it)")
    try:
        masters = read_lefs(args.lef or kit_lefs())
        layout = Placement(args.def_path)
    except LayoutError as error:
        fail(error)

    unknown = sorted({i.master for i in layout.instances} - masters.keys())
    if unknown:
        fail(f"masters without LEF: {unknown[:5]}")

    # Instances by unit and macro kind
    cells = collections.defaultdict(list)
    macros = collections.defaultdict(list)
    for instance in layout.instances:
        master = masters[instance.master]
        if instance.status == "UNPLACED":
            fail(f"{instance.name} is not placed")
        if master.name.startswith(("FILLER", "DECAP")):
            continue
        if master.is_macro:
            macros[master.name].append(instance.box(master))
        else:
            cells[unit_of(instance.name, master)].append(instance.box(master))
    units = sorted((name for name in cells if name.startswith("u_")), key=lambda name: -len(cells[name]))
    if not units:
        fail(f"{args.def_path} holds no cells of a u_* unit")

    canvas = Canvas()
    spare = iter(SPARE_COLOURS * 4)
    legend = [("Units", None, None)]
    for name in units:
        colour = UNIT_COLOURS.get(name) or next(spare)
        legend.append((f"{name}  {len(cells[name]):,}", colour, cells[name]))
    for name, label, colour in (("top level", "top level", TOP_COLOUR),
                                ("buffers", "clock, hold, repair buffers", BUFFER_COLOUR),
                                ("taps", "taps", TAP_COLOUR)):
        if cells[name]:
            legend.append((f"{label}  {len(cells[name]):,}", colour, cells[name]))

    # Cells, the grey groups first so that the units lie on top
    for position in sorted(range(len(legend)), key=lambda index: legend[index][0].startswith("u_")):
        label, colour, boxes = legend[position]
        if boxes is None:
            continue
        layer = canvas.layer(colour)
        legend[position] = (label, colour, layer)
        for box in boxes:
            canvas.box(layer, *box)

    # Die and core
    die_x0, die_y0, die_x1, die_y1 = layout.die
    core_x0, core_y0, core_x1, core_y1 = layout.core()
    outline = canvas.layer(0x000000, hollow=True, width=2)
    canvas.box(outline, die_x0, die_y0, die_x1, die_y1)
    core_line = canvas.layer(0x808080, hollow=True)
    canvas.box(core_line, core_x0, core_y0, core_x1, core_y1)

    # Macros, outlined and labelled by kind
    text_size = 0.015 * (die_x1 - die_x0)
    labels = canvas.layer(0x000000, on_top=True)

    # Placement regions, outlined and named
    regions = read_regions(args.def_path)
    if regions:
        frame = canvas.layer(0x000000, hollow=True, width=3, on_top=True)
        for name, boxes in sorted(regions.items()):
            for box in boxes:
                x0, y0, x1, y1 = (value / layout.units for value in box)
                canvas.box(frame, x0, y0, x1, y1)
                canvas.text(labels, name, x0 + 0.5, y1 - 1.2 * text_size, 0.8 * text_size)
    if regions:
        legend.append(("Regions", None, None))
        legend.append((f"placement regions  {len(regions)}", 0x000000, frame))
    legend.append(("Macros", None, None))
    for (kind, boxes), colour in zip(sorted(macros.items()), MACRO_COLOURS * 4):
        layer = canvas.layer(0xffffff, frame=colour, width=2)
        legend.append((f"{kind}  {len(boxes)}", colour, layer))
        short = kind.split("_")[-1]
        for x0, y0, x1, y1 in boxes:
            canvas.box(layer, x0, y0, x1, y1)
            upright = y1 - y0 > x1 - x0
            across, along = (x1 - x0, y1 - y0) if upright else (y1 - y0, x1 - x0)
            size = min(text_size, 0.5 * across, 0.8 * along / len(short))
            if upright:
                canvas.text(labels, short, (x0 + x1) / 2 + size / 2, y0 + 0.1 * (y1 - y0), size, True)
            else:
                canvas.text(labels, short, x0 + 0.1 * (x1 - x0), (y0 + y1) / 2 - size / 2, size)

    # Signal pins, marked outside the die by group
    mark = 0.012 * (die_x1 - die_x0)
    groups = collections.OrderedDict()
    for pin in layout.pins.values():
        if pin.use in ("POWER", "GROUND") or not pin.shapes:
            continue
        label, colour = pin_group(pin.name)
        group = groups.setdefault(label, {"colour": colour, "edges": collections.Counter(), "marks": []})
        edge = layout.edge(pin)
        group["edges"][edge] += 1
        x, y = pin.shapes[0].centre
        half = 0.15 * mark
        group["marks"].append({
            "west": (die_x0 - mark, y - half, die_x0, y + half),
            "east": (die_x1, y - half, die_x1 + mark, y + half),
            "south": (x - half, die_y0 - mark, x + half, die_y0),
            "north": (x - half, die_y1, x + half, die_y1 + mark),
        }[edge])
    if not groups:
        fail(f"{args.def_path} has no signal pins")
    legend.append(("Pins", None, None))
    order = [label for label, _, _ in PIN_GROUPS] + [OTHER_PINS[0]]
    for label in sorted(groups, key=order.index):
        group = groups[label]
        layer = canvas.layer(group["colour"])
        for box in group["marks"]:
            canvas.box(layer, *box)
        edges = ", ".join(f"{edge} {count}" for edge, count in group["edges"].most_common())
        legend.append((f"{label}  ({edges})", group["colour"], layer))

    # Legend east of the die, its lines closer where the die is short
    step = 1.45 * text_size
    headers = sum(1 for _, colour, _ in legend if colour is None)
    room = (die_y1 - die_y0) + 2 * mark
    step = min(step, room / (len(legend) + 1 + 0.4 * headers))
    legend_x = die_x1 + 2.5 * mark
    y = die_y1 + mark - step
    widest = 0
    for label, colour, layer in legend:
        if colour is None:
            y -= 0.4 * step
            canvas.text(labels, label, legend_x, y, 1.1 * text_size)
        else:
            swatch = 0.9 * text_size
            canvas.box(layer, legend_x, y, legend_x + swatch, y + swatch)
            canvas.text(labels, label, legend_x + 1.6 * swatch, y, text_size)
        widest = max(widest, len(label))
        y -= step
    # Where the lines are closed up to fit, the last one ends on the edge,
    # give or take the rounding of the steps.
    if y < die_y0 - mark - 1e-6 * room:
        fail("the legend is taller than the die")

    # Title
    name = layout.design or "design"
    canvas.text(labels, f"{name}  {os.path.basename(args.def_path)}", die_x0, die_y1 + 2.2 * mark, 1.1 * text_size)

    area = kdb.DBox(die_x0 - 2 * mark, die_y0 - 2 * mark,
                    legend_x + (2 + 0.8 * widest) * text_size, die_y1 + 2.2 * mark + 2 * text_size)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    canvas.save(args.out, area, args.width)
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        fail(f"no picture written to {args.out}")
    print(f"{args.out}: {len(units)} units, {sum(len(b) for b in macros.values())} macros, "
          f"{sum(len(g['marks']) for g in groups.values())} pins")


if __name__ == "__main__":
    main()
