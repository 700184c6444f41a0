#!/usr/bin/env python3
# ==========================================================================
# flow_vs_signoff.py  Flow stage slack and slew against sign-off's
# ==========================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"flow_vs_signoff: {message}")


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# --------------------------------------------------------------------------
# Sign-off reports
# --------------------------------------------------------------------------

def read_signoff_slacks(path, side):
    """Worst slack (ps) of each endpoint of one side in a sign-off sta.tsv."""
    slacks = {}
    worst = None
    complete = False
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                complete = True
                continue
            if complete:
                fail(f"{path}:{number}: line after the end line")
            if fields[0] == "worst" and len(fields) == 3 and fields[1] == side:
                try:
                    worst = 1e3 * float(fields[2])
                except ValueError:
                    fail(f"{path}:{number}: worst slack '{fields[2]}' is not a number")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                fail(f"{path}:{number}: a slack line has 7 fields, this one {len(fields)}")
            try:
                slack = 1e3 * float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[4]}' is not a number")
            if fields[1] == side:
                pin = fields[5]
                slacks[pin] = min(slack, slacks.get(pin, slack))
    # Sign-off closes the table with an end line, so a cut file shows here.
    if not complete:
        fail(f"{path} has no end line, so it is incomplete")
    if not slacks:
        fail(f"{path} has no {side} slack")
    if worst is None or abs(min(slacks.values()) - worst) > 0.001:
        fail(f"{path}: the {side} slacks read do not give the file's own worst line")
    return slacks


def read_max_slew(path):
    """Pin, limit and slew (ps) of the one line of a max_slew.rpt."""
    with open_input(path) as handle:
        text = handle.read()
    found = re.findall(r"^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\((?:MET|VIOLATED)\)", text, re.M)
    if len(found) != 1:
        fail(f"{path}: expected one pin line, found {len(found)}")
    pin, limit, slew = found[0]
    return pin, 1e3 * float(limit), 1e3 * float(slew)


# --------------------------------------------------------------------------
# Flow dumps of stage_timing.tcl
# --------------------------------------------------------------------------

def read_flow_table(path, key, column):
    values = {}
    with open_input(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != [key, column]:
            fail(f"{path}: header is not '{key}<tab>{column}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{path}:{number}: expected two fields")
            try:
                values[fields[0]] = float(fields[1])
            except ValueError:
                fail(f"{path}:{number}: '{fields[1]}' is not a number")
    if not values:
        fail(f"{path} holds no value")
    return values


def pick(values, names, label, path):
    missing = [name for name in names if name not in values]
    if missing:
        fail(f"{label}: {len(missing)} of {len(names)} names have no figure in {path} (first {missing[0]})")
    return [values[name] for name in names]


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def print_differences(title, names, signoff, stages, top):
    print(title)
    print()
    print(f"{'stage':<10s}{'count':>6s}{'mean':>9s}{'min':>9s}{'p5':>9s}{'p95':>9s}{'max':>9s}")
    for label, flow in stages:
        differences = [value - signoff[name] for name, value in zip(names, flow)]
        figures = [sum(differences) / len(differences), min(differences), percentile(differences, 0.05),
                   percentile(differences, 0.95), max(differences)]
        print(f"{label:<10s}{len(differences):6d}" + "".join(f"{value:9.2f}" for value in figures))
    print()
    for label, flow in stages:
        ranked = sorted(zip(names, flow), key=lambda item: -abs(item[1] - signoff[item[0]]))
        print(f"Largest differences, {label}")
        for name, value in ranked[:top]:
            print(f"  {value - signoff[name]:+8.2f}  flow {value:8.2f}  sign-off {signoff[name]:8.2f}  {name}")
        print()


def main():
    parser = argparse.ArgumentParser(description="Flow stages against a sign-off run, per endpoint, in ps")
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run")
    parser.add_argument("--stage", action="append", required=True,
                        help="LABEL=FOLDER written by scripts/stage_timing.tcl, in stage order")
    parser.add_argument("--hold-count", type=int, default=200, help="worst hold endpoints at sign-off")
    parser.add_argument("--setup-count", type=int, default=50, help="worst setup endpoints at sign-off")
    parser.add_argument("--top", type=int, default=3, help="endpoints listed with the largest difference")
    args = parser.parse_args()

    stages = []
    for stage in args.stage:
        if "=" not in stage:
            fail(f"--stage {stage}: expected LABEL=FOLDER")
        stages.append(stage.split("=", 1))

    timing = f"{args.signoff}/timing/func"
    hold_signoff = read_signoff_slacks(f"{timing}/FF/sta.tsv", "min")
    setup_signoff = read_signoff_slacks(f"{timing}/SS/sta.tsv", "max")
    slew_pin, slew_limit, slew_signoff = read_max_slew(f"{timing}/FF/max_slew.rpt")

    worst_hold = sorted(hold_signoff, key=lambda name: (hold_signoff[name], name))[:args.hold_count]
    worst_setup = sorted(setup_signoff, key=lambda name: (setup_signoff[name], name))[:args.setup_count]

    hold, setup, slews = [], [], []
    for label, folder in stages:
        path = f"{folder}/endpoints_min_fast.tsv"
        hold.append((label, pick(read_flow_table(path, "endpoint", "slack_ps"), worst_hold, label, path)))
        path = f"{folder}/endpoints_max_slow.tsv"
        setup.append((label, pick(read_flow_table(path, "endpoint", "slack_ps"), worst_setup, label, path)))
        path = f"{folder}/slews_fast.tsv"
        slews.append((label, pick(read_flow_table(path, "pin", "slew_ps"), [slew_pin], label, path)[0]))

    print(f"Sign-off {args.signoff}")
    print(f"  hold at FF, {len(worst_hold)} worst endpoints: {hold_signoff[worst_hold[0]]:.2f} to "
          f"{hold_signoff[worst_hold[-1]]:.2f} ps")
    print(f"  setup at SS, {len(worst_setup)} worst endpoints: {setup_signoff[worst_setup[0]]:.2f} to "
          f"{setup_signoff[worst_setup[-1]]:.2f} ps")
    print(f"  worst slew at FF: {slew_signoff:.2f} ps at {slew_pin}, limit {slew_limit:.2f} ps")
    print()

    print_differences(f"Hold at FF, {len(worst_hold)} worst endpoints at sign-off, flow minus sign-off (ps)",
                      worst_hold, hold_signoff, hold, args.top)
    print_differences(f"Setup at SS, {len(worst_setup)} worst endpoints at sign-off, flow minus sign-off (ps)",
                      worst_setup, setup_signoff, setup, args.top)

    # The timer gives 0.000 on nets held constant by case analysis under
    # placement estimates, which is no figure at all.
    print(f"Slew at FF at {slew_pin}, sign-off {slew_signoff:.2f} ps")
    print()
    print(f"{'stage':<10s}{'flow':>9s}{'flow - sign-off':>17s}")
    for label, slew in slews:
        if slew == 0.0:
            print(f"{label:<10s}{'none':>9s}{'-':>17s}")
        else:
            print(f"{label:<10s}{slew:9.2f}{slew - slew_signoff:17.2f}")


if __name__ == "__main__":
    main()
