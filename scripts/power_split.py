#!/usr/bin/env python3
# ==========================================================================
# power_split.py  Sign-off power by group, leakage by cell flavour
# ==========================================================================

import argparse
import csv
import json
import sys
from collections import defaultdict

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]

COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]
FLAVOURS = [("_SL", "SLVT (_SL)"), ("_L", "LVT (_L)"), ("_R", "RVT (_R)")]
STANDARD = [group for _, group in FLAVOURS] + ["other cells"]


def fail(message):
    sys.exit(f"power_split: {message}")


def group_of(cell):
    if cell.startswith("fakeram7_"):
        return "macros"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    for suffix, group in FLAVOURS:
        if cell.endswith(suffix):
            return group
    return "other cells"


def read_figures(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no figures table ({error})")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_instances(path):
    """mW of each group and column, and the cells of each group."""
    power = defaultdict(lambda: defaultdict(float))
    cells = defaultdict(int)
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        table = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in ["cell"] + COLUMNS if column not in (table.fieldnames or [])]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
        for row in table:
            group = group_of(row["cell"])
            cells[group] += 1
            for column in COLUMNS:
                try:
                    power[group][column] += 1e3 * float(row[column])
                except (TypeError, ValueError):
                    fail(f"{path}:{table.line_num}: {column} '{row[column]}' is not a number")
    if not cells:
        fail(f"{path} lists no instance")
    return power, cells


def main():
    parser = argparse.ArgumentParser(description="Power of sign-off runs by group, and their leakage split")
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off output")
    args = parser.parse_args()

    for run in args.runs:
        if "=" not in run:
            fail(f"{run}: expected LABEL=FOLDER")
        label, folder = run.split("=", 1)
        figures = read_figures(f"{folder}/report.json")
        power, cells = read_instances(f"{folder}/power/instances.tsv")

        print(f"{label}: {folder}")
        print()
        print("report.json, mW")
        for name in FIGURES:
            print(f"  {name:<26s}{figures[name]:10.3f}")
        print(f"  {'power_mw - macro_power_mw':<26s}{figures['power_mw'] - figures['macro_power_mw']:10.3f}")
        print()

        print("power/instances.tsv by group, mW")
        print(f"  {'group':<16s}{'cells':>9s}" + "".join(f"{column[:-2]:>12s}" for column in COLUMNS))
        rows = [("macros", ["macros"]), ("standard cells", STANDARD)] + \
               [(group, [group]) for group in STANDARD] + \
               [("fill and taps", ["fill and taps"]), ("all", ["macros", "fill and taps"] + STANDARD)]
        for title, members in rows:
            number = sum(cells[group] for group in members)
            values = [sum(power[group][column] for group in members) for column in COLUMNS]
            print(f"  {title:<16s}{number:9d}" + "".join(f"{value:12.4f}" for value in values))
        print()


if __name__ == "__main__":
    main()
