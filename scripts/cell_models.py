#!/usr/bin/env python3
"""Write the ASAP7 cell and fakeram models for Icarus in every Vt flavour."""

import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
SOURCES = ["SIMPLE", "INVBUF", "AO", "OA", "SEQ"]
FLAVOURS = ["R", "L", "SL"]

SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b", re.M | re.S)
DELAYED = re.compile(r"^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", re.M)

# The kit ships RVT models only, and every flop and clock gate has zero delay. A
# flop behind a clock gate would then race the ungated flops that feed it, so
# flop and latch outputs get 10 ps.
OUTPUT_DELAY = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def drop_timing(text):
    # Icarus cannot parse some of the specify paths. Without them nothing drives
    # the delayed_ copies of the inputs, so they are tied to the inputs.
    text = SPECIFY.sub("", text)

    def tie(match):
        names = [name.strip() for name in match.group(1).split(",") if "__" not in name]
        ties = "".join(f"\n\tassign {name} = {name[len('delayed_'):]};" for name in names)
        return match.group(0) + ties

    return DELAYED.sub(tie, text)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_models.py OUTPUT.v")

    files = [next((PLATFORM / "stdcell").glob(f"asap7sc7p5t_{name}_RVT_*.v"), None) for name in SOURCES]
    files += [PLATFORM / "stdcell/empty.v", PLATFORM / "fakeram_256x64.v"]
    missing = [str(path) for path in files if path is None or not path.exists()]
    if missing or len(files) != len(SOURCES) + 2:
        sys.exit(f"cannot run: models missing under {PLATFORM}: {missing}")

    cells = drop_timing("\n".join(path.read_text() for path in files[:-1]))
    cells = OUTPUT_DELAY.sub(r"\1buf #(0.01) (\2, \3);", cells)

    # The kit's fakeram ORs a write into the old word; a write replaces it here.
    ram = drop_timing(files[-1].read_text())
    ram, writes = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", ram)
    if writes != 1:
        sys.exit("cannot run: fakeram_256x64 write statement not found")

    # other flavours by name only; the UDPs are guarded against a second definition
    models = [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", cells) for flavour in FLAVOURS]
    Path(sys.argv[1]).write_text("\n".join(models + ["`timescale 1ns/1ps", ram]))
    print(f"models: ASAP7 cells in {len(FLAVOURS)} flavours and fakeram_256x64 -> {sys.argv[1]}")


if __name__ == "__main__":
    main()
