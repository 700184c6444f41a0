#!/usr/bin/env python3
# ==========================================================================
# power_sources.py  Bump sources of a configuration from the grid stage
# ==========================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    parser.add_argument("--sources", required=True, help="power_sources.toml of the grid stage")
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs, change nothing")
    args = parser.parse_args()

    sources = open(args.sources).read().strip()
    if not re.fullmatch(r"sources\.VDD = \[\n(  \[.*\],?\n)+\]\nsources\.VSS = \[\n(  \[.*\],?\n)+\]", sources):
        sys.exit(f"power_sources.py: {args.sources} does not hold a VDD and a VSS list")

    config = open(args.config).read()
    block = re.compile(r"^sources\.VDD = \[\n.*?^\]\nsources\.VSS = \[\n.*?^\]$", re.M | re.S)
    if len(block.findall(config)) != 1:
        sys.exit(f"power_sources.py: {args.config} does not hold one VDD and VSS source list")
    updated = block.sub(lambda match: sources, config)

    if args.check:
        if updated != config:
            sys.exit(f"power_sources.py: {args.config} does not hold the sources of {args.sources}")
        print(f"{args.config} holds the sources of {args.sources}")
        return
    if updated != config:
        open(args.config, "w").write(updated)
        print(f"{args.config}: sources taken from {args.sources}")
    else:
        print(f"{args.config}: sources unchanged")


if __name__ == "__main__":
    main()
