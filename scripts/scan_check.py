#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a netlist and compare the unload."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?: \[\d+\])?)\s*=\s*(\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
SKIP = {"module", "input", "output", "wire", "assign", "endmodule"}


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


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["wsb_bank", "tenby_wsb"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, help="shift cycles; default: twice the longest chain and 64")
    parser.add_argument("--timeout", type=int, default=7200)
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
    models = work / "cells.v"
    subprocess.run([sys.executable, str(Path(__file__).parent / "cell_models.py"), str(models)], check=True)
    defines = ["-DCLUSTER"] if args.level == "tenby_wsb" else []
    build = ["iverilog", "-g2012", *defines, "-s", "scan_tb", "-o", str(work / "scan.vvp"),
             "tests/scan/scan_tb.sv", *args.netlists, str(models)]
    try:
        subprocess.run(build, check=True, timeout=args.timeout)
        run = subprocess.run(["vvp", "-n", str(work / "scan.vvp"), f"+cycles={cycles}"], capture_output=True,
                             text=True, timeout=args.timeout)
    except (subprocess.CalledProcessError, subprocess.TimeoutExpired, FileNotFoundError) as error:
        sys.exit(f"cannot run: {error}")
    (work / "scan.log").write_text(run.stdout + run.stderr)

    lines = [line.split() for line in run.stdout.splitlines() if line.startswith("SHIFT ")]
    if run.returncode != 0 or len(lines) != cycles or "SCAN DONE" not in run.stdout:
        sys.exit(f"cannot run: simulation gave {len(lines)} of {cycles} cycles, see {work / 'scan.log'}")
    shifted_in = [line[2][::-1] for line in lines]
    shifted_out = [line[3][::-1] for line in lines]

    # Bit m shifted in comes out m + length cycles later, inverted when the chain inverts.
    failures = 0
    for chain, (length, parity) in enumerate(expected):
        wrong = []
        for cycle in range(length, cycles):
            sent, seen = shifted_in[cycle - length][chain], shifted_out[cycle][chain]
            if seen not in "01" or int(seen) != int(sent) ^ parity:
                wrong.append(cycle)
        compared = cycles - length
        print(f"{'ok  ' if not wrong else 'FAIL'} chain {chain}: {compared} bits compared, {len(wrong)} wrong"
              + (f", first at cycle {wrong[0]}" if wrong else ""))
        failures += bool(wrong)

    print(f"scan-check {args.level}: {len(expected) - failures} of {len(expected)} chains pass")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
