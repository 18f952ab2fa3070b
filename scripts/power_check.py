#!/usr/bin/env python3
"""Idle and partial-load standard-cell power against full load, from testbench activity on the netlists."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

LIMITS = {"idle": 0.15, "partial": 0.70}
ANNOTATED = 0.95
WINDOWS = {"workload": "window", "idle": "idle", "partial": "partial"}
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
LEVEL = re.compile(r"^POWER level (\S+) (cells|macros) (\S+)$", re.M)


def run(command, log, timeout, **options):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, **options)
    except (subprocess.TimeoutExpired, FileNotFoundError) as error:
        sys.exit(f"cannot run: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"cannot run: {command[0]} stopped with status {result.returncode}, see {log}")
    return result.stdout


def window_only(saif, start_ns, end_ns):
    """Verilator's SAIF counts toggles from $dumpvars but gives the duration from time 0, and adds
    packages as top instances that OpenSTA cannot read. Keep the bench's instance over the window."""
    text = saif.read_text()
    text, count = re.subn(r"^\(DURATION \d+\)$", f"(DURATION {round(1000 * (float(end_ns) - float(start_ns)))})",
                          text, flags=re.M)
    if count != 1 or "(TIMESCALE 1ps)" not in text:
        sys.exit(f"cannot run: {saif} has no duration in ps")
    # the last top instance holds the file's closing parenthesis
    text = text.rstrip()
    blocks = re.split(r"^(?= \(INSTANCE )", text[:-1], flags=re.M)
    kept = [block for block in blocks[1:] if block.startswith(" (INSTANCE power_trace")]
    if not text.endswith(")") or len(kept) != 1:
        sys.exit(f"cannot run: {saif} has no instance power_trace")
    saif.write_text(blocks[0] + kept[0].rstrip() + "\n)\n")


def by_level(report, cells, log):
    """The top's own cells and each partition's, which must add up to the cluster's cells."""
    levels = {}
    for level, kind, value in LEVEL.findall(report):
        levels.setdefault(level, {"macros": 0.0})[kind] = float(value)
    banks = sorted(level for level in levels if level.startswith("u_bank"))
    if "top" not in levels or len(banks) != 8 or any("cells" not in levels[level] for level in levels):
        sys.exit(f"cannot run: no power by level for all nine instances, see {log}")
    level_cells = sum(figures["cells"] for figures in levels.values())
    if abs(level_cells - cells) > 0.01 * cells:
        sys.exit(f"cannot run: power by level adds up to {1e3 * level_cells:.3f} mW, not {1e3 * cells:.3f} mW")
    bank_cells = [levels[bank]["cells"] for bank in banks]
    bank_macros = [levels[bank]["macros"] for bank in banks]
    return (f"tenby_wsb {1e3 * levels['top']['cells']:.3f} mW, wsb_bank {1e3 * min(bank_cells):.3f} to "
            f"{1e3 * max(bank_cells):.3f} mW each ({1e3 * sum(bank_cells):.3f} mW for eight), SRAM macros "
            f"{1e3 * min(bank_macros):.3f} to {1e3 * max(bank_macros):.3f} mW a partition")


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-spef", default="")
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--bench", default="tb", help="folder of the testbench and PE row model")
    args = parser.parse_args()

    inputs = [args.bank_netlist, args.top_netlist] + [path for path in (args.bank_spef, args.top_spef) if path]
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        sys.exit(f"cannot run: missing {' '.join(missing)}")
    if bool(args.bank_spef) != bool(args.top_spef):
        sys.exit("cannot run: parasitics are needed for both levels or for neither")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # netlist simulation of the bench, built again when a source is newer
    sources = ["tests/power/power_trace.sv", f"{args.bench}/pe_row_model.sv", f"{args.bench}/tenby_wsb_tb.sv", "rtl/wsb_pkg.sv",
               args.bank_netlist, args.top_netlist]
    binary = work / "obj" / "power_trace"
    models_script = Path(__file__).parent / "cell_models.py"
    newest = max(Path(path).stat().st_mtime for path in sources + [models_script])
    if not binary.is_file() or binary.stat().st_mtime < newest:
        models = work / "cells.v"
        subprocess.run([sys.executable, str(models_script), "--verilator", str(models)], check=True)

        # Every forked branch is built as a task. Otherwise Verilator 5.046 puts the trace activity
        # flag of one join_none branch of the release 1.1 bench (run_bus) outside any function and
        # stops with an internal error in V3Localize.
        run(["verilator", "--binary", "--timing", "--trace-saif", "-ftaskify-all-forked", "-j", args.threads,
             "--top-module", "power_trace", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
             "-Mdir", str(work / "obj"), "-o", "power_trace", *sources, str(models)], work / "build.log", args.timeout)

    # Each run goes once to find its window, then again to trace it.
    power = {}
    for test, window in WINDOWS.items():
        output = run([str(binary), f"+test={test}"], work / f"{test}.log", args.timeout)
        if "BENCH PASS" not in output:
            sys.exit(f"cannot run: the {test} run does not pass on the netlist, see {work / f'{test}.log'}")
        figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", output, re.M))
        start, end = figures.get(f"{window}_start_ns"), figures.get(f"{window}_end_ns")
        if start is None or end is None:
            sys.exit(f"cannot run: the {test} run prints no {window}_start_ns and {window}_end_ns")
        saif = work / f"{test}.saif"
        output = run([str(binary), f"+test={test}", f"+trace_file={saif}", f"+trace_start_ns={start}",
                      f"+trace_end_ns={end}"], work / f"{test}_trace.log", args.timeout)
        if "TRACE DONE" not in output or not saif.is_file():
            sys.exit(f"cannot run: no activity traced for {test}")
        window_only(saif, start, end)

        environment = dict(os.environ, POWER_TOP=args.top_netlist, POWER_BANK=args.bank_netlist,
                           POWER_ACTIVITY=str(saif), POWER_TOP_SPEF=args.top_spef, POWER_BANK_SPEF=args.bank_spef)
        report = run(["sta", "-no_splash", "-threads", args.threads, "-exit",
                      str(Path(__file__).parent / "power_check.tcl")], work / f"{test}_power.log", args.timeout,
                     env=environment)
        groups = {match.group(1): float(match.group(5)) for line in report.splitlines()
                  if (match := GROUP.match(line))}
        if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
            sys.exit(f"cannot run: report_power for {test} not understood, see {work / f'{test}_power.log'}")
        annotated = re.search(r"^Annotated (\d+) pin activities", report, re.M)
        drivers = re.search(r"^POWER output_pins (\d+)", report, re.M)
        if not annotated or not drivers:
            sys.exit(f"cannot run: no annotation count for {test}, see {work / f'{test}_power.log'}")
        share = int(annotated.group(1)) / int(drivers.group(1))
        if share < ANNOTATED:
            sys.exit(f"cannot run: the {test} run gives the activity of only {100 * share:.1f}% of the cell outputs")
        power[test] = groups
        cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
        print(f"{test}: {start} to {end} ns, standard cells {1e3 * cells:.3f} mW, SRAM macros "
              f"{1e3 * groups['Macro']:.3f} mW (estimate), activity for {100 * share:.1f}% of the cell outputs")

        print(f"{test} by level: {by_level(report, cells, work / f'{test}_power.log')}")

    # ratios of standard-cell power
    full = sum(power["workload"][group] for group in ("Sequential", "Combinational", "Clock"))
    failures = 0
    for test, limit in LIMITS.items():
        ratio = sum(power[test][group] for group in ("Sequential", "Combinational", "Clock")) / full
        failures += ratio > limit
        print(f"{'ok  ' if ratio <= limit else 'FAIL'} {test} / full load: {100 * ratio:.1f}% (at most {100 * limit:.0f}%)")
    print("Corner TT, activity from the testbench's Verilator runs on the netlists (SAIF over each window), "
          f"parasitics: {'extracted' if args.top_spef else 'none, so net loads are pin loads only'}. "
          "SRAM figures rest on the typical-only fakeram model and are estimates; they are not in the ratios.")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
