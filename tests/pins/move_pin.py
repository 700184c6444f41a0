#!/usr/bin/env python3
# ==========================================================================
# move_pin.py  Copy of a DEF with one pin moved
# ==========================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF with one pin moved, for the pin comparison to fail on.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=int, default=0, help="database units")
    parser.add_argument("--dy", type=int, default=0, help="database units")
    parser.add_argument("--mirror", action="store_true",
                        help="reflect the pin onto the opposite edge, south to north and west to east")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    section = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"move_pin: {args.def_path} has no PINS section")

    entry = re.compile(r"^\s*- " + re.escape(args.pin) + r" \+ NET .*?;\s*$", re.M | re.S)
    found = entry.search(section.group(0))
    if not found:
        sys.exit(f"move_pin: no pin {args.pin}")

    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if args.mirror and not die:
        sys.exit(f"move_pin: {args.def_path} has no DIEAREA")

    def move(match):
        x, y = int(match.group(2)), int(match.group(3))
        if args.mirror:
            x0, y0, x1, y1 = (int(value) for value in die.groups())
            if min(y - y0, y1 - y) <= min(x - x0, x1 - x):
                y = y0 + y1 - y
            else:
                x = x0 + x1 - x
        return f"+ {match.group(1)} ( {x + args.dx} {y + args.dy} )"

    place = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    moved, count = place.subn(move, found.group(0))
    if count == 0:
        sys.exit(f"move_pin: pin {args.pin} is not placed")

    pins = section.group(0)
    pins = pins[:found.start()] + moved + pins[found.end():]
    with open(args.out, "w") as handle:
        handle.write(text[:section.start()] + pins + text[section.end():])


if __name__ == "__main__":
    main()
