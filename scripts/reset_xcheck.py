#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader  # noqa: E402
from netlist import BUFFER, CELL_MODELS, INVERTER  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CONTROLS = ["link_valid", "link_last", "reg_ack"]
DATA = ["link_data", "reg_rdata", "scan_out"]
OUTPUT = re.compile(r"^OUTPUT (\w+) (control|data) last_unknown (-?\d+|none) final ([01xzXZ]+)$")
SAMPLES = re.compile(r"^SAMPLES (\d+)$")
START = re.compile(r"^START link_valid (\w) link_last (\w) reg_ack (\w)$")
RESET_CYCLES = 20


def log(message):
    print(f"reset: {message}", flush=True)


def through_buffers(instance):
    if BUFFER.match(instance.cell):
        return instance.pins["A"], 0
    if INVERTER.match(instance.cell):
        return instance.pins["A"], 1
    return None


def cut_reset(path, copy):
    """Copy the netlist with the reset of the flip-flop behind link_valid tied inactive"""
    try:
        design = netlist_reader.Netlist(path)
    except ValueError as error:
        sys.exit(f"reset: FAIL, {error}")
    pins = netlist_reader.cell_pins(CELL_MODELS)
    drivers, _ = netlist_reader.drivers_and_loads(design, pins)
    flop, _ = netlist_reader.driving_cell(design, drivers, "link_valid", through_buffers)
    if flop is None or "RESET_B" not in flop.pins:
        raise SystemExit("reset: FAIL, link_valid is not driven through buffers by a flip-flop with a reset")
    with open(copy, "w") as output:
        output.write(netlist_reader.replace_pin(design, flop, "RESET_B", "1'b1"))
    log(f"faulty copy {copy}: RESET_B of {flop.name} ({flop.cell}) tied to 1")


def simulate(simulator, files, work, name, plusargs, timeout):
    """Run the bench once and return the simulator's status and its lines"""
    file_list = os.path.join(work, f"{name}.f")
    with open(file_list, "w") as output:
        output.write("\n".join(files) + "\n")
    log_path = os.path.join(work, f"{name}.log")
    command = shlex.split(simulator) + [file_list, "reset_xcheck_tb"] + plusargs
    lines = []
    with open(log_path, "w") as log_file:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        timer = threading.Timer(timeout, os.killpg, (process.pid, signal.SIGKILL))
        timer.start()
        for line in process.stdout:
            log_file.write(line)
            lines.append(line.strip())
            if line.startswith(("START", "RESET")) or "error" in line.lower():
                print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
        timer.cancel()
        if status < 0:
            print(f"  the simulator was stopped after {timeout} s", flush=True)
    return status, lines, log_path


def judge(status, lines, log_path, known_from, cycles):
    """Pass or fail one run from the bench's own summary"""
    good = True
    outputs = {}
    samples = None
    start = None
    for line in lines:
        match = START.match(line)
        if match:
            start = match.groups()
        match = OUTPUT.match(line)
        if match:
            outputs[match.group(1)] = match.groups()[1:]
        match = SAMPLES.match(line)
        if match:
            samples = int(match.group(1))

    # Every control output must start unknown, or the run was not four-state from X
    if start is None or any(value not in "xX" for value in start):
        log(f"the control outputs were {start} before the resets, not unknown (log {log_path})")
        good = False
    for name in CONTROLS + DATA:
        if name not in outputs:
            log(f"no result for {name} (log {log_path})")
            good = False
            continue
        kind, last, final = outputs[name]
        if last == "none":
            known = "known at every sample, from the first cycle in reset"
        else:
            known = f"known from cycle {int(last) + 1}{' (in reset)' if int(last) + 1 < 0 else ''} after release"
        unknown_bits = [str(len(final) - 1 - bit) for bit, value in enumerate(final) if value in "xzXZ"]
        stuck = f", bits {' '.join(unknown_bits)} unknown at the end" if unknown_bits else ""
        late = kind == "control" and last != "none" and int(last) >= known_from
        good &= not late
        log(f"{name:10} {kind:7} {known}{stuck}{': FAIL' if late else ''}")
    if samples != RESET_CYCLES + cycles:
        log(f"{samples} samples taken, {RESET_CYCLES + cycles} expected")
        good = False
    if status != 0:
        log(f"the simulator exited with {status} (log {log_path})")
        good = False
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate-level netlist, simulated with the cell models")
    source.add_argument("--rtl", action="store_true", help="the RTL files listed in the design description")
    parser.add_argument("--design", default="design.json", help="design description that lists the RTL files")
    parser.add_argument("--simulator", required=True, help="command that runs a file list and a top module")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a simulation may take")
    parser.add_argument("--work", default="build/scripts/reset")
    parser.add_argument("--cycles", type=int, default=400, help="core cycles after the resets are released")
    parser.add_argument("--known-from", type=int, default=0,
                        help="core cycle after release from which every control output must be known")
    parser.add_argument("--fault", choices=["link-valid-reset"],
                        help="tie the reset of the flip-flop behind link_valid inactive in a copy of the netlist")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    for model in CELL_MODELS:
        if not os.path.isfile(model):
            sys.exit(f"reset: FAIL, cell model {model} is missing")

    # Sources: cell models, then the design, then the bench
    if args.rtl:
        if args.fault:
            sys.exit("reset: FAIL, a fault is planted in a netlist only")
        design = json.load(open(os.path.join(ROOT, args.design)))
        design_files = [os.path.join(ROOT, path) for path in design["files"]]
        label = "RTL"
    else:
        design_files = [os.path.abspath(args.netlist)]
        label = args.netlist
        if args.fault and os.path.isfile(args.netlist):
            copy = os.path.abspath(os.path.join(args.work, "faulty.v"))
            cut_reset(args.netlist, copy)
            design_files = [copy]
            label = copy
    for path in design_files:
        if not os.path.isfile(path):
            sys.exit(f"reset: FAIL, {path} is missing")
    bench = os.path.abspath(os.path.join(args.work, "reset_xcheck_tb.sv"))
    text = open(os.path.join(HERE, "reset_xcheck_tb.sv.in")).read()
    for key, value in {"RESET_CYCLES": RESET_CYCLES, "CYCLES": args.cycles, "KNOWN_FROM": args.known_from}.items():
        text = text.replace(f"@{key}@", str(value))
    with open(bench, "w") as output:
        output.write(text)
    files = CELL_MODELS + design_files + [bench]

    # Run from X twice, with link_ready high and then low through the reset
    passed = True
    for ready in (1, 0):
        log(f"simulating {label} from X, link_ready {ready} in reset, {args.cycles} core cycles after release")
        status, lines, log_path = simulate(args.simulator, files, args.work, f"ready{ready}",
                                           [f"+ready_first={ready}"], args.timeout)
        passed &= judge(status, lines, log_path, args.known_from, args.cycles)

    elapsed = time.time() - started
    if not passed:
        log(f"FAIL ({elapsed:.0f} s)")
        return 1
    log(f"PASS, {', '.join(CONTROLS)} known from cycle {args.known_from} after release on ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
