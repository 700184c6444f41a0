#!/usr/bin/env python3
# ==========================================================================
# drop_port.py  Turn an output port of a netlist into a wire
# ==========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--port", required=True)
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

try:
    text = open(args.netlist).read()
except OSError as error:
    sys.exit(f"FAIL {error}")

# Header list and declaration
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"FAIL no module header in {args.netlist}")
names = [name.strip() for name in header.group(1).split(",")]
if args.port not in names:
    sys.exit(f"FAIL {args.port} is not a port of {args.netlist}")
names.remove(args.port)
text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(args.port) + r"\s*;", re.M)
text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {args.port};", text, count=1)
if count != 1:
    sys.exit(f"FAIL no output declaration of {args.port}")

open(args.output, "w").write(text)
