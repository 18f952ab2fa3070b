#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a netlist and compare the unload."""

import argparse
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?: \[\d+\])?)\s*=\s*(\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
SKIP = {"module", "input", "output", "wire", "assign", "endmodule"}
MODELS = Path(__file__).parent / "cell_models.py"
BENCH = "tests/scan/scan_tb.sv"

# Verilator has two states only, so an unknown shows as 0 or 1. Every flop, latch and
# undriven net starts at 0 in one run, at 1 in the next and at random in the last, so that
# a bit that rests on an unknown cannot pass all three.
STARTS = {"zero": 0, "one": 1, "random": 2}


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.outputs = set()
        self.loads = {}
        self.instances = {}
        for direction, high, low, port in PORT.findall(body):
            width = int(high) - int(low) + 1 if high else 1
            self.ports[port] = width
            if direction == "output":
                self.outputs |= {f"{port}[{bit}]" for bit in range(width)} if high else {port}
        for cell, instance, pins in INSTANCE.findall(body):
            if cell in SKIP:
                continue
            self.instances[instance] = (cell, dict(PIN.findall(pins)))
        for target, source in ASSIGN.findall(body):
            self.loads.setdefault(clean(source), []).append(("assign", clean(target)))


def clean(net):
    return net.strip().replace(" ", "")


def bits(expression, width):
    # a bus pin of a hierarchical instance, MSB first in a concatenation
    expression = clean(expression)
    if expression.startswith("{"):
        parts = [clean(part) for part in expression[1:-1].split(",")]
    else:
        parts = [f"{expression}[{bit}]" for bit in range(width - 1, -1, -1)] if width > 1 else [expression]
    if len(parts) != width:
        raise ValueError(f"bus of {len(parts)} bits on a {width}-bit port: {expression}")
    return list(reversed(parts))


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
            modules[match.group(1)] = Module(match.group(1), match.group(2))
    return modules


def index_loads(module, modules):
    for name, (cell, pins) in module.instances.items():
        if cell in modules:
            sub = modules[cell]
            for pin, expression in pins.items():
                if pin in sub.ports and sub.ports[pin] > 1:
                    for bit, net in enumerate(bits(expression, sub.ports[pin])):
                        module.loads.setdefault(net, []).append((name, f"{pin}[{bit}]"))
                else:
                    module.loads.setdefault(clean(expression), []).append((name, pin))
        else:
            for pin, net in pins.items():
                module.loads.setdefault(clean(net), []).append((name, pin))


def output_net(module, modules, instance, pin):
    cell, pins = module.instances[instance]
    if cell in modules:
        port, bit = re.match(r"(\w+)\[(\d+)\]", pin).groups()
        return bits(pins[port], modules[cell].ports[port])[int(bit)]
    return clean(pins[pin])


def trace(module, modules, start, chains):
    """Follow a chain from a net to an output port: (port, flops, inversions)."""
    net, flops, inversions = start, 0, 0
    for _ in range(1_000_000):
        steps, frontier = [], [(net, 0)]
        while frontier:
            current, flips = frontier.pop()
            if current.startswith("scan_out[") and current in module.outputs and current != net:
                steps.append(("port", current, flips))
            for instance, pin in module.loads.get(current, []):
                if instance == "assign":
                    frontier.append((pin, flips))
                    continue
                cell = module.instances[instance][0]
                if cell in modules and pin.startswith("scan_in["):
                    steps.append(("block", (instance, pin), flips))
                elif cell.startswith("SDF") and pin == "SI":
                    steps.append(("flop", instance, flips))
                elif re.match(r"(BUF|HB)", cell) and pin == "A":
                    frontier.append((output_net(module, modules, instance, "Y"), flips))
                elif re.match(r"(INV|CKINV)", cell) and pin == "A":
                    frontier.append((output_net(module, modules, instance, "Y"), flips ^ 1))
        if len(steps) != 1:
            raise ValueError(f"chain from {start} splits or ends at {net}: {len(steps)} successors")
        kind, where, flips = steps[0]
        inversions ^= flips
        if kind == "port":
            return where, flops, inversions
        if kind == "flop":
            flops += 1
            inversions ^= 1
            net = output_net(module, modules, where, "QN")
        else:
            instance, pin = where
            cell = module.instances[instance][0]
            out, length, parity = chains[cell][pin]
            flops += length
            inversions ^= parity
            net = output_net(module, modules, instance, out)
    raise ValueError(f"chain from {start} does not end")


def chains_of(name, modules, cache):
    if name in cache:
        return cache[name]
    module = modules[name]
    for cell in {cell for cell, _ in module.instances.values() if cell in modules}:
        chains_of(cell, modules, cache)
    index_loads(module, modules)
    cache[name] = {}
    for bit in range(module.ports["scan_in"]):
        cache[name][f"scan_in[{bit}]"] = trace(module, modules, f"scan_in[{bit}]", cache)
    return cache[name]


def call(command, timeout):
    # Killing Verilator alone leaves its compiler jobs running, so every tool gets a process
    # group of its own, and the whole group is killed on a timeout or an interrupt.
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                                   start_new_session=True)
    except OSError as error:
        sys.exit(f"cannot run: {error}")
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except BaseException as error:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        if isinstance(error, subprocess.TimeoutExpired):
            sys.exit(f"cannot run: {command[0]} ran past {timeout} s")
        raise
    return subprocess.CompletedProcess(command, process.returncode, stdout, stderr)


def icarus(args, work, cycles, defines):
    models = work / "cells.v"
    subprocess.run([sys.executable, str(MODELS), str(models)], check=True)
    build = ["iverilog", "-g2012", *defines, "-s", "scan_tb", "-o", str(work / "scan.vvp"),
             BENCH, *args.netlists, str(models)]
    result = call(build, args.timeout)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"cannot run: iverilog stopped with status {result.returncode}, see {work / 'build.log'}")
    run = call(["vvp", "-n", str(work / "scan.vvp"), f"+cycles={cycles}"], args.timeout)
    return [("", run, work / "scan.log")]


def verilator(args, work, cycles, defines):
    models = work / "cells_verilator.v"
    subprocess.run([sys.executable, str(MODELS), "--verilator", str(models)], check=True)

    # build
    binary = work / "obj" / "scan_tb"
    binary.unlink(missing_ok=True)
    build = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_tb", *defines,
             "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Mdir", str(work / "obj"), "-o", "scan_tb", BENCH, *args.netlists, str(models)]
    result = call(build, args.timeout)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.is_file():
        sys.exit(f"cannot run: verilator stopped with status {result.returncode}, see {work / 'build.log'}")

    # one run for each start
    print(f"verilator seed {args.seed}")
    runs = []
    for start, value in STARTS.items():
        run = call([str(binary), f"+cycles={cycles}", f"+verilator+rand+reset+{value}",
                    f"+verilator+seed+{args.seed}"], args.timeout)
        runs.append((f" ({start} start)", run, work / f"scan_{start}.log"))
    return runs


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["wsb_bank", "tenby_wsb"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, help="shift cycles; default: twice the longest chain and 64")
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator build jobs")
    parser.add_argument("--seed", type=int, default=1, help="Verilator seed")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    missing = [path for path in args.netlists if not Path(path).is_file()]
    if missing:
        sys.exit(f"cannot run: netlist missing: {' '.join(missing)}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # expected length and parity of each chain, from the netlist
    modules = read_netlists(args.netlists)
    if args.level not in modules or (args.level == "tenby_wsb" and "wsb_bank" not in modules):
        sys.exit(f"cannot run: the netlists lack module {args.level} or wsb_bank")
    try:
        chains = chains_of(args.level, modules, {})
    except (ValueError, KeyError, AttributeError) as error:
        print(f"FAIL netlist trace: {error}")
        sys.exit(1)
    expected = []
    for bit in range(len(chains)):
        out, length, parity = chains[f"scan_in[{bit}]"]
        print(f"chain {bit}: scan_in[{bit}] -> {out}, {length} flops, {'inverting' if parity else 'not inverting'}")
        if out != f"scan_out[{bit}]" or length == 0:
            print(f"FAIL chain {bit} ends at {out} with {length} flops")
            sys.exit(1)
        expected.append((length, parity))

    # Twice the longest chain loads a pattern and unloads it; every bit compared has passed every flop.
    cycles = args.cycles or 2 * max(length for length, _ in expected) + 64
    if cycles <= max(length for length, _ in expected):
        sys.exit(f"cannot run: {cycles} cycles do not pass the longest chain")
    defines = ["-DCLUSTER"] if args.level == "tenby_wsb" else []
    simulate = verilator if args.simulator == "verilator" else icarus
    runs = simulate(args, work, cycles, defines)

    # Bit m shifted in comes out m + length cycles later, inverted when the chain inverts.
    failures = set()
    for label, run, log in runs:
        log.write_text(run.stdout + run.stderr)
        lines = [line.split() for line in run.stdout.splitlines() if line.startswith("SHIFT ")]
        if run.returncode != 0 or len(lines) != cycles or "SCAN DONE" not in run.stdout:
            sys.exit(f"cannot run: simulation gave {len(lines)} of {cycles} cycles, see {log}")
        if any(len(line) != 4 or len(line[2]) != len(expected) or len(line[3]) != len(expected) for line in lines):
            sys.exit(f"cannot run: the bench shifts other than {len(expected)} chains, see {log}")
        shifted_in = [line[2][::-1] for line in lines]
        shifted_out = [line[3][::-1] for line in lines]

        for chain, (length, parity) in enumerate(expected):
            wrong = []
            for cycle in range(length, cycles):
                sent, seen = shifted_in[cycle - length][chain], shifted_out[cycle][chain]
                if seen not in "01" or int(seen) != int(sent) ^ parity:
                    wrong.append(cycle)
            compared = cycles - length
            print(f"{'ok  ' if not wrong else 'FAIL'} chain {chain}{label}: {compared} bits compared, "
                  f"{len(wrong)} wrong" + (f", first at cycle {wrong[0]}" if wrong else ""))
            if wrong:
                failures.add(chain)

    passed = len(expected) - len(failures)
    print(f"scan-check {args.level} ({args.simulator}): {passed} of {len(expected)} chains pass")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
