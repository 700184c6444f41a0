#!/usr/bin/env python3
# ==========================================================================
# ci_report.py  Steps of a CI run that passed, failed or never ran
# ==========================================================================

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Count the CI steps recorded as passed")
    parser.add_argument("--passed", required=True, help="folder with one file for each passed step")
    parser.add_argument("--failed", help="step that has just failed")
    parser.add_argument("steps", nargs="+", help="steps in the order the run takes them")
    args = parser.parse_args()

    if not os.path.isdir(args.passed):
        print(f"ci: FAIL: no record of passed steps in {args.passed}")
        sys.exit(1)
    recorded = set(os.listdir(args.passed))
    unknown = sorted(recorded - set(args.steps))
    if args.failed is not None and args.failed not in args.steps:
        unknown.append(args.failed)

    passed = [step for step in args.steps if step in recorded]
    failed = [step for step in args.steps if step == args.failed and step not in recorded]
    not_run = [step for step in args.steps if step not in recorded and step not in failed]

    print(f"ci: passed: {' '.join(passed) or 'none'}")
    if failed:
        print(f"ci: failed: {' '.join(failed)}")
    print(f"ci: not run: {' '.join(not_run) or 'none'}")
    if unknown:
        print(f"ci: FAIL: steps recorded but not named: {' '.join(unknown)}")
    summary = f"ci: {len(passed)} passed, {len(failed) + len(unknown)} failed"
    print(summary + (f", {len(not_run)} skipped" if not_run else ""))
    sys.exit(1 if failed or not_run or unknown else 0)


if __name__ == "__main__":
    main()
