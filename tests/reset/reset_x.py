#!/usr/bin/env python3
# ============================================================================
# reset_x.py  Control outputs known after minimum resets from X
# ============================================================================

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "scan"))
import cell_models

BENCH = Path(__file__).resolve().parent / "reset_x_tb.sv"

# Report clock phase and reset fall, in ns, for each run. The fall lands
# at other points of both clock cycles, since the reset is asynchronous.
RUNS = [(0.0, 5.0), (0.9, 5.31), (1.7, 6.05)]


def fail(message):
    print(f"reset_x: FAIL: {message}")
    sys.exit(1)


def simulate(command, work, timeout):
    """Exit code, standard output and whole log of one run, or no exit code
    after a time-out."""
    try:
        process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                                   text=True, start_new_session=True)
    except OSError as error:
        fail(f"the simulator did not start: {error}")

    # A time-out ends the whole process group, because the simulator forks
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        stdout, stderr = process.communicate()
        return None, stdout, stdout + stderr
    return process.returncode, stdout, stdout + stderr


def main():
    parser = argparse.ArgumentParser(description="Both resets at minimum length on a netlist that starts unknown.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="scratch folder for models and logs")
    parser.add_argument("--models", nargs="*", default=sorted(str(path) for path in (ROOT / "models").glob("*.sv")))
    parser.add_argument("--platform", default=cell_models.default_platform())
    parser.add_argument("--bench", default=str(BENCH))
    parser.add_argument("--timeout", type=int, default=600, help="seconds each simulation may take")
    args = parser.parse_args()

    simulator = os.environ.get("SIMULATOR", "")
    if "{files}" not in simulator or "{top}" not in simulator:
        fail("SIMULATOR must hold a command with {files} and {top}")
    for path in [args.netlist, args.bench, *args.models]:
        if not Path(path).is_file():
            fail(f"no file at {path}")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cell_models.write_models(args.platform, work / "cells.v")
    sources = [*cell_models.kit_files(args.platform), work / "cells.v", Path(args.netlist),
               *map(Path, args.models), Path(args.bench)]
    (work / "files.f").write_text("".join(f"{path.resolve()}\n" for path in sources))

    problems = []
    for run, (phase, start) in enumerate(RUNS):
        command = shlex.split(simulator.format(files=(work / "files.f").resolve(), top="reset_x_tb"))
        command += [f"+rpt_phase_ns={phase}", f"+start_ns={start}"]
        (work / f"reset_x_{run}.cmd").write_text(shlex.join(command) + "\n")
        returncode, stdout, log = simulate(command, work, args.timeout)
        (work / f"reset_x_{run}.log").write_text(log)
        if returncode is None:
            fail(f"the simulator ran past {args.timeout} s in run {run}")
        if returncode != 0:
            print("\n".join(log.splitlines()[-20:]))
            fail(f"the simulator exited with {returncode} in run {run}, log in {work / f'reset_x_{run}.log'}")

        lines = stdout.splitlines()
        unknown = [line for line in lines if line.startswith("X ")]
        samples = next((line.split()[1:] for line in lines if line.startswith("SAMPLES ")), None)
        released = next((line for line in lines if line.startswith("RELEASE ")), None)
        after = next((line for line in lines if line.startswith("AFTER ")), None)
        if "END" not in lines or samples is None or released is None:
            fail(f"run {run} ended early, log in {work / f'reset_x_{run}.log'}")
        if int(samples[0]) == 0 or int(samples[1]) == 0:
            problems.append(f"run {run}: no clock edge sampled after the release")
        print(f"run {run}  clk_rpt phase {phase} ns  {released}")
        print(f"run {run}  {after}")
        for line in unknown[:5]:
            print(f"run {run}  {line}")
        if unknown:
            fields = unknown[0].split()
            problems.append(f"run {run}: {len(unknown)} samples with an unknown control output, "
                            f"first at {fields[1]} ns on {fields[2]}")
        if re.search(r"=\S*[xz]", released):
            problems.append(f"run {run}: a control output is unknown at the release")

    for problem in problems:
        print(f"reset_x: {problem}")
    if problems:
        fail(f"{len(problems)} problems")
    print(f"reset_x: PASS, {len(RUNS)} runs")


if __name__ == "__main__":
    main()
