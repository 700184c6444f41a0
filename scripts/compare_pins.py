#!/usr/bin/env python3
# ==========================================================================
# compare_pins.py  Pin positions of revision A against revision B
# ==========================================================================

import argparse
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    print(f"compare_pins: {message}", file=sys.stderr)
    sys.exit(1)


def transform(orient, x, y):
    """A point of a pin shape, turned as the pin is placed."""
    return {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


class Design:
    """Die and pin shapes of one DEF, in microns."""

    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")

        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
        if not units or not die or not section:
            fail(f"{path} lacks UNITS, DIEAREA or PINS")
        scale = float(units.group(1))
        self.die = tuple(int(value) / scale for value in die.groups())
        self.pins = {}

        for entry in re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]:
            name = entry.split()[0]
            shapes = []
            layer = box = None
            tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "LAYER":
                    layer = tokens[index + 1]
                    numbers = [t for t in tokens[index + 2:index + 12] if t not in "()"][:4]
                    box = [int(value) for value in numbers]
                    index += 2
                elif token in ("PLACED", "FIXED", "COVER"):
                    numbers = [t for t in tokens[index + 1:index + 6] if t not in "()"]
                    x, y, orient = int(numbers[0]), int(numbers[1]), numbers[2]
                    if layer is None or orient not in ORIENTS:
                        fail(f"{path}: pin {name} has no layer or orientation")
                    corners = [transform(orient, box[0], box[1]), transform(orient, box[2], box[3])]
                    xs = sorted(x + cx for cx, _ in corners)
                    ys = sorted(y + cy for _, cy in corners)
                    shapes.append((layer, xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale))
                    layer = box = None
                index += 1
            if not shapes:
                fail(f"{path}: pin {name} is not placed")
            self.pins[name] = sorted(shapes)

    def edge(self, name):
        """The die edge nearest a pin's first shape."""
        _, x0, y0, x1, y1 = self.pins[name][0]
        left, bottom, right, top = self.die
        gaps = {
            "west": x0 - left, "east": right - x1,
            "south": y0 - bottom, "north": top - y1,
        }
        return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser(
        description="Fail on any pin that moves on the west, east or south edge, "
                    "or any change of the north pins' order or x positions.")
    parser.add_argument("--a", required=True, help="revision A DEF")
    parser.add_argument("--b", required=True, help="revision B DEF")
    args = parser.parse_args()

    base = Design(args.a)
    revised = Design(args.b)
    faults = []

    for name in sorted(set(base.pins) ^ set(revised.pins)):
        faults.append(f"{name}: only in revision {'A' if name in base.pins else 'B'}")
    common = sorted(set(base.pins) & set(revised.pins))

    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for name in common:
        edge = base.edge(name)
        counts[edge] += 1
        if revised.edge(name) != edge:
            faults.append(f"{name}: moves from the {edge} edge to the {revised.edge(name)} edge")
        elif edge != "north" and revised.pins[name] != base.pins[name]:
            faults.append(f"{name}: {edge} pin moves from {base.pins[name]} to {revised.pins[name]}")
        elif edge == "north":
            old_x = [shape[1:4:2] for shape in base.pins[name]]
            new_x = [shape[1:4:2] for shape in revised.pins[name]]
            if old_x != new_x:
                faults.append(f"{name}: north pin x moves from {old_x} to {new_x}")

    def north_order(design):
        names = [name for name in common if base.edge(name) == "north"]
        return sorted(names, key=lambda name: (design.pins[name][0][1], name))

    if north_order(base) != north_order(revised):
        faults.append("the north pins change order")

    print(f"{'edge':<8} {'pins':>5}")
    for edge, count in counts.items():
        print(f"{edge:<8} {count:>5}")
    print(f"die A {base.die}, die B {revised.die}")

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"{len(faults)} pin faults")
        sys.exit(1)
    print(f"{len(common)} pins kept")


if __name__ == "__main__":
    main()
