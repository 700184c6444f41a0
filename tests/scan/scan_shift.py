#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift simulation of every chain in a netlist
# ============================================================================

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models

ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"
CHAINS = 8
DOMAINS = ["clk"] * 7 + ["clk_rpt"]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

def read_instances(path):
    text = Path(path).read_text()
    start = text.find(");", text.find("module "))
    end = text.rfind("endmodule")
    if start < 0 or end < 0:
        fail(f"{path} holds no module")
    instances = []
    for statement in text[start + 2:end].split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = INSTANCE.match(statement)
        if match:
            cell, name, body = match.groups()
            instances.append((cell, name, dict(PIN.findall(body))))
    return instances


def scan_domains(instances, outputs):
    """Count the scan flops of each clock port, tracing clocks back through
    buffers, inverters and clock gates."""
    driver = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                driver[net] = (cell, pins)

    counts = {"clk": 0, "clk_rpt": 0}
    unknown = []
    plain = []
    for cell, name, pins in instances:
        if re.match(r"(DFF|DHL|DLL)", cell):
            plain.append(name)
        if not cell.startswith("SDF"):
            continue
        net = pins.get("CLK", "")
        for _ in range(64):
            if net in counts or net not in driver:
                break
            source, source_pins = driver[net]
            if source.startswith("ICG"):
                net = source_pins.get("CLK", "")
            elif re.match(r"(BUF|HB|INV|CKINV)", source):
                net = source_pins.get("A", "")
            else:
                break
        if net in counts:
            counts[net] += 1
        else:
            unknown.append(name)
    return counts, unknown, plain


def read_chain_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*chain\s+(\d+)\s+(\d+)\s+flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} does not list chains 0 to {CHAINS - 1}")
    return lengths


# ----------------------------------------------------------------------------
# Shift results
# ----------------------------------------------------------------------------

def read_shifts(log):
    inputs = []
    outputs = []
    function_mode = None
    ended = False
    for line in log.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "S":
            if int(fields[1]) != len(inputs):
                fail(f"shift {fields[1]} out of order in the simulation log")
            inputs.append(fields[2][::-1])
            outputs.append(fields[3][::-1])
        elif len(fields) == 2 and fields[0] == "F":
            function_mode = fields[1]
        elif fields == ["END"]:
            ended = True
    if not ended or not inputs or function_mode is None:
        fail("the simulation ended before the shift was complete")
    return inputs, outputs, function_mode


def check_chain(chain, inputs, outputs):
    """Length and content of one chain. A bit that enters at shift k leaves
    after exactly its length in shifts, inverted when the length is odd,
    because every stage passes QN to the next SI."""
    stream_in = [bits[chain] for bits in inputs]
    stream_out = [bits[chain] for bits in outputs]
    length = next((shift for shift, bit in enumerate(stream_out) if bit != "x"), None)
    if length is None:
        return None, f"scan_out[{chain}] stays unknown for all {len(stream_out)} shifts: the chain is broken"
    if len(stream_out) < 2 * length + 1:
        return length, f"only {len(stream_out)} shifts, too few to unload {length} bits"
    flip = length % 2
    for shift in range(length, len(stream_out)):
        expected = str(int(stream_in[shift - length]) ^ flip)
        if stream_out[shift] != expected:
            return length, (f"shift {shift}: scan_out[{chain}] is {stream_out[shift]}, expected {expected} "
                            f"from scan_in[{chain}] at shift {shift - length}")
    return length, None


# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------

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


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="scratch folder for models and logs")
    parser.add_argument("--chains", help="chain report of the stitching step, for the length of each chain")
    parser.add_argument("--models", nargs="*", default=sorted(str(path) for path in (ROOT / "models").glob("*.sv")))
    parser.add_argument("--platform", default=cell_models.default_platform())
    parser.add_argument("--timeout", type=int, default=900, help="seconds the simulation may take")
    args = parser.parse_args()

    simulator = os.environ.get("SIMULATOR", "")
    if "{files}" not in simulator or "{top}" not in simulator:
        fail("SIMULATOR must hold a command with {files} and {top}")
    for path in [args.netlist, args.chains, *args.models]:
        if path and not Path(path).is_file():
            fail(f"no file at {path}")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cells = cell_models.write_models(args.platform, work / "cells.v")

    # Expected lengths
    outputs = {}
    for cell, ports, directions in cells:
        for vt in ("L", "SL", "R"):
            outputs[f"{cell}_ASAP7_75t_{vt}"] = {port for port in ports if directions[port] == "output"}
    counts, unknown, plain = scan_domains(read_instances(args.netlist), outputs)
    if unknown:
        fail(f"{len(unknown)} scan flops have no clock from clk or clk_rpt, first {unknown[0]}")
    if plain:
        fail(f"{len(plain)} flops or latches have no scan input, first {plain[0]}")
    print(f"scan_shift: {args.netlist}: {counts['clk']} scan flops on clk, {counts['clk_rpt']} on clk_rpt")
    report = read_chain_report(args.chains) if args.chains else None
    longest = max(report.values()) if report else max(counts.values())

    # Simulation
    sources = [*cell_models.kit_files(args.platform), work / "cells.v", Path(args.netlist), *map(Path, args.models), BENCH]
    (work / "files.f").write_text("".join(f"{path.resolve()}\n" for path in sources))
    command = shlex.split(simulator.format(files=(work / "files.f").resolve(), top="scan_shift_tb"))
    command += [f"+give_up={longest + 16}", f"+limit={2 * longest + 64}"]
    (work / "scan_shift.cmd").write_text(shlex.join(command) + "\n")
    returncode, stdout, log = simulate(command, work, args.timeout)
    (work / "scan_shift.log").write_text(log)
    if returncode is None:
        fail(f"the simulator ran past {args.timeout} s")
    if returncode != 0:
        print("\n".join(log.splitlines()[-20:]))
        fail(f"the simulator exited with {returncode}, log in {work / 'scan_shift.log'}")
    inputs, shifted, function_mode = read_shifts(stdout)

    # Chains
    problems = []
    lengths = {}
    print(f"{'chain':<6} {'clock':<8} {'expected':>8} {'measured':>8}  result")
    for chain in range(CHAINS):
        length, problem = check_chain(chain, inputs, shifted)
        lengths[chain] = length
        expected = report[chain] if report else None
        if problem is None and expected is not None and length != expected:
            problem = f"{length} flops, the chain report gives {expected}"
        if problem:
            problems.append(f"chain {chain}: {problem}")
        print(f"{chain:<6} {DOMAINS[chain]:<8} {expected if expected is not None else '-':>8} "
              f"{length if length is not None else '-':>8}  {'ok' if problem is None else 'FAIL'}")

    # Every scan flop on exactly one chain of its own clock
    measured = {"clk": 0, "clk_rpt": 0}
    for chain, length in lengths.items():
        measured[DOMAINS[chain]] += length or 0
    for clock in measured:
        if measured[clock] != counts[clock]:
            problems.append(f"chains on {clock} hold {measured[clock]} flops, the netlist has {counts[clock]}")
    if function_mode != "0" * CHAINS:
        problems.append(f"scan_out is {function_mode[::-1]} with test_mode low")

    print(f"scan_shift: {len(inputs)} shifts at 5 ns")
    for problem in problems:
        print(f"scan_shift: {problem}")
    if problems:
        fail(f"{len(problems)} problems")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
