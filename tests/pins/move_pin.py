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

    place = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    moved, count = place.subn(lambda m: f"+ {m.group(1)} ( {int(m.group(2)) + args.dx} {int(m.group(3)) + args.dy} )",
                              found.group(0))
    if count == 0:
        sys.exit(f"move_pin: pin {args.pin} is not placed")

    pins = section.group(0)
    pins = pins[:found.start()] + moved + pins[found.end():]
    with open(args.out, "w") as handle:
        handle.write(text[:section.start()] + pins + text[section.end():])


if __name__ == "__main__":
    main()
