#!/usr/bin/env python3
"""Four-state simulation of tenby_wsb from reset, on the RTL or on netlists of either level."""

import argparse
import json
import subprocess
import sys
from pathlib import Path

BANK_RTL_NAMES = ("bank_", "wsb_bank.sv")


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--bank-netlist", help="the partition's netlist in place of its RTL")
    parser.add_argument("--top-netlist", help="the top's netlist in place of its RTL")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--design", default="designs/tenby_wsb.json", help="the design's json, for its RTL")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    files = design["files"]
    package = [path for path in files if path.endswith("_pkg.sv")]
    bank = [path for path in files if Path(path).name.startswith(BANK_RTL_NAMES)]
    top = [path for path in files if path not in bank and path not in package]
    if args.bank_netlist:
        bank = [args.bank_netlist]
    if args.top_netlist:
        top = [args.top_netlist]
    sources = package + bank + top
    missing = [path for path in sources if not Path(path).is_file()]
    if missing:
        sys.exit(f"cannot run: missing {' '.join(missing)}")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    models = work / "cells.v"
    subprocess.run([sys.executable, str(Path(__file__).parent / "cell_models.py"), str(models)], check=True)

    label = "netlist" if args.bank_netlist or args.top_netlist else "RTL"
    print(f"xcheck on the {label}: {' '.join(sources)}")
    build = ["iverilog", "-g2012", "-gno-assertions", "-s", "xcheck_tb", "-o", str(work / "xcheck.vvp"),
             "tests/xcheck/xcheck_tb.sv", *sources, str(models)]
    try:
        compiled = subprocess.run(build, capture_output=True, text=True, timeout=args.timeout)
        (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
        if compiled.returncode != 0:
            errors = list(dict.fromkeys(line for line in compiled.stderr.splitlines() if "error" in line))
            sys.exit("cannot run: Icarus cannot compile the sources\n" + "\n".join(errors[:10]))
        run = subprocess.run(["vvp", "-n", str(work / "xcheck.vvp")], capture_output=True, text=True,
                             timeout=args.timeout)
    except (subprocess.TimeoutExpired, FileNotFoundError) as error:
        sys.exit(f"cannot run: {error}")
    (work / "xcheck.log").write_text(run.stdout + run.stderr)

    for line in run.stdout.splitlines():
        if line.startswith(("XCHECK", "FIGURE")):
            print(line)
    verdicts = [line for line in run.stdout.splitlines() if line.startswith("XCHECK PASS") or
                line.startswith("XCHECK FAIL")]
    if run.returncode != 0 or len(verdicts) != 1:
        sys.exit(f"cannot run: no verdict from the simulation, see {work / 'xcheck.log'}")
    sys.exit(0 if verdicts[0] == "XCHECK PASS" else 1)


if __name__ == "__main__":
    main()
