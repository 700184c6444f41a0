#!/usr/bin/env python3
# ==========================================================================
# signoff_excerpt.py  Short excerpt of a sign-off run for runs/
# ==========================================================================

import argparse
import json
import re
import sys

# Items printed after the check lines
SELECTED = [
    ("slack", "setup/func/SS"),
    ("slack", "hold/func/FF"),
    ("slack", "setup/shift/SS"),
    ("slack", "hold/shift/FF"),
    ("clocks", "port_skew/func/SS/clk"),
    ("clocks", "port_skew/func/SS/clk_rpt"),
    ("ir", "drop/VDD"),
    ("ir", "drop/VSS"),
    ("electrical", "slew/func/SS"),
    ("electrical", "slew/func/FF"),
    ("power", "annotated"),
    ("power", "total"),
    ("frozen", None),
]


def project_lines(log):
    """The project's own checks from the make log, one line each"""
    lines = []
    text = log.splitlines()
    for number, line in enumerate(text):
        found = re.match(r"\s+planned utilization (\S+) against (.*)$", line)
        if found and number + 1 < len(text):
            verdict = "PASS" if text[number + 1].startswith("ok") else "FAIL"
            lines.append("check_floorplan (placed layout): planned utilization %s against %s, %s"
                         % (found.group(1), found.group(2), verdict))
        if "fails on a scan pin moved to the north edge, as it must" in line:
            lines.append("check_floorplan on a copy with scan_in[0] moved to the north edge: FAIL, as it must")
        found = re.match(r"(\S*scan_shift): (\d+ shifts at .*)$", line)
        if found:
            shifts = found.group(2)
        found = re.match(r"(\S*scan_shift): (PASS|FAIL)$", line)
        if found:
            lines.append("%s (final netlist): %s, %s" % (found.group(1), found.group(2), shifts))
        found = re.match(r"(\S*reset_x): (PASS.*|FAIL.*)$", line)
        if found:
            lines.append("%s (final netlist): %s" % (found.group(1), found.group(2)))
        if re.match(r"signoff/\S+\.toml holds the sources", line):
            lines.append(line)
        if re.match(r"\d+ pins kept|\S*pins? moved|compare_pins", line):
            lines.append(line.strip())
    shares = [line for line in text if line.startswith("SLVT share")]
    if shares:
        lines.append("SLVT share (final DEF): %s" % shares[-1].split(None, 2)[2].strip())
    return lines


def signoff_lines(log):
    """The sign-off command's own output, from its command line to the verdict"""
    text = log.splitlines()
    start = max(number for number, line in enumerate(text) if line.startswith("signoff run "))
    lines = []
    for line in text[start:]:
        lines.append(line)
        if line.startswith("SIGNOFF "):
            break
    else:
        raise SystemExit("no verdict line in the log")
    return lines


def selected_items(report):
    lines = []
    for check, name in SELECTED:
        entry = report["checks"].get(check)
        if entry is None:
            continue
        if name is None:
            lines.append("  %s: %s" % (check, entry.get("status")))
            continue
        for item in entry.get("items", []):
            if item["name"] == name:
                lines.append("  %s %s: %s" % (check, name, item["text"]))
    groups = report["checks"].get("power", {}).get("figures", {})
    if groups:
        values = {key: value["value"] if isinstance(value, dict) else value for key, value in groups.items()}
        lines.append("  power figures (mW): " + ", ".join(
            "%s %.3f" % (key[:-9], values[key]) for key in sorted(values) if key.endswith("_power_mw")))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes a short excerpt of a sign-off run.")
    parser.add_argument("--run", required=True, help="run name, for example S23")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--kind", default="record")
    parser.add_argument("--command", required=True, help="the make command that ran it")
    parser.add_argument("--log", required=True, help="console output of that command")
    parser.add_argument("--report", required=True, help="report.json of the run")
    args = parser.parse_args()

    log = open(args.log).read()
    report = json.load(open(args.report))
    version = re.search(r"^signoff (\S+):", log, re.M)
    out = ["Sign-off run %s, %s, on layout %s from commit %s, signoff %s"
           % (args.run, args.kind, args.layout, args.commit, version.group(1) if version else "unknown"),
           "Written by scripts/signoff_excerpt.py from the run's console output and report.json.",
           args.command, "", "Project checks:"]
    out += project_lines(log)
    out += [""] + signoff_lines(log)
    out += ["", "Selected items from report.json:"] + selected_items(report)
    sys.stdout.write("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
