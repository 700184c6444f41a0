#!/usr/bin/env python3
# ==========================================================================
# port_arcs.py  Port arcs of the block's Liberty views, as a table
# ==========================================================================
"""Read the setup, hold and clock-to-output arcs of chosen ports from the
timing views of one or more layouts and print them as an RST table.

Each figure is the first entry of its table, at zero clock and data slew
and, for outputs, at the smallest load of the table. Of the rise and fall
tables of an arc, and of several timing groups of one kind, the largest
is given: the tightest setup and hold and the late clock-to-output.

    port_arcs.py --view "A, slow=build/a/views/tortona_csi_slow.lib" ...

A port or arc that a view does not hold stops the script with an error,
so that a table is never printed with a gap.

    --faster "A, fast<A, slow"

fails unless every clock-to-output arc of the first view is shorter than
the same arc of the second. A fast view written with the slow corner
loaded as well takes the slow clock-to-output, which hides hold misses at
the top; this catches such a view.
"""

import argparse
import re
import sys

# (port, related clock, timing types, label)
ARCS = [
    ("chn_data[0]", "clk", ("setup_rising",), "setup"),
    ("chn_data[0]", "clk", ("hold_rising",), "hold"),
    ("rpt_ready", "clk_rpt", ("setup_rising",), "setup"),
    ("rpt_ready", "clk_rpt", ("hold_rising",), "hold"),
    ("chn_ready", "clk", ("rising_edge",), "from ``clk``"),
    ("rpt_valid", "clk_rpt", ("rising_edge",), "from ``clk_rpt``"),
]

TABLES = {
    "setup_rising": ("rise_constraint", "fall_constraint"),
    "hold_rising": ("rise_constraint", "fall_constraint"),
    "rising_edge": ("cell_rise", "cell_fall"),
}


class LibertyError(Exception):
    pass


def block_at(text, start):
    """Return the text between the brace at or after start and its match."""
    open_at = text.index("{", start)
    depth = 0
    for pos in range(open_at, len(text)):
        if text[pos] == "{":
            depth += 1
        elif text[pos] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:pos]
    raise LibertyError("unbalanced braces after offset %d" % start)


def pin_block(text, port):
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(port), text)
    if not match:
        raise LibertyError("no pin %s" % port)
    return block_at(text, match.end())


def timing_groups(block):
    groups = []
    for match in re.finditer(r"\btiming\s*\(\s*\)", block):
        groups.append(block_at(block, match.end()))
    return groups


def attribute(group, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]+)\"?\s*;" % name, group)
    return match.group(1).strip() if match else None


def first_value(group, table):
    match = re.search(r"\b%s\s*\([^)]*\)\s*\{" % table, group)
    if not match:
        return None
    body = block_at(group, match.start())
    values = re.search(r'values\s*\(\s*"([^"]*)"', body)
    if not values:
        raise LibertyError("table %s has no values" % table)
    return float(values.group(1).split(",")[0])


def arc_value(text, port, clock, kinds):
    found = []
    for group in timing_groups(pin_block(text, port)):
        if attribute(group, "related_pin") != clock:
            continue
        if attribute(group, "timing_type") not in kinds:
            continue
        for table in TABLES[attribute(group, "timing_type")]:
            value = first_value(group, table)
            if value is not None:
                found.append(value)
    if not found:
        raise LibertyError("no %s arc of %s from %s" % ("/".join(kinds), port, clock))
    return max(found)


def rst_table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--view", action="append", required=True,
                        help="LABEL=FILE, a column of the table")
    parser.add_argument("--faster", action="append", default=[],
                        help="FAST<SLOW: clock-to-output of FAST below SLOW's")
    args = parser.parse_args()

    columns = []
    for spec in args.view:
        if "=" not in spec:
            parser.error("--view wants LABEL=FILE: %s" % spec)
        label, path = spec.split("=", 1)
        with open(path) as handle:
            columns.append((label, handle.read()))

    rows = []
    try:
        for port, clock, kinds, label in ARCS:
            row = ["``%s`` %s" % (port, label)]
            for _, text in columns:
                row.append("%.1f ps" % arc_value(text, port, clock, kinds))
            rows.append(row)
    except LibertyError as error:
        print("port_arcs: %s" % error, file=sys.stderr)
        return 1

    print(rst_table(["Arc"] + [label for label, _ in columns], rows))

    labels = [label for label, _ in columns]
    status = 0
    for pair in args.faster:
        fast, _, slow = pair.partition("<")
        if fast not in labels or slow not in labels:
            print("port_arcs: --faster names a view not given: %s" % pair, file=sys.stderr)
            return 1
        for row, (port, _, kinds, _) in zip(rows, ARCS):
            if "rising_edge" not in kinds:
                continue
            fast_ps = float(row[1 + labels.index(fast)].split()[0])
            slow_ps = float(row[1 + labels.index(slow)].split()[0])
            if fast_ps >= slow_ps:
                print("port_arcs: %s from the clock is %.1f ps in %s, not below %.1f ps in %s"
                      % (port, fast_ps, fast, slow_ps, slow), file=sys.stderr)
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
