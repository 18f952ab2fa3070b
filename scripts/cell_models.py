#!/usr/bin/env python3
"""Write the ASAP7 cell and fakeram models in every Vt flavour, for Icarus or Verilator."""

import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
SOURCES = ["SIMPLE", "INVBUF", "AO", "OA", "SEQ"]
FLAVOURS = ["R", "L", "SL"]

SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b", re.M | re.S)
DELAYED = re.compile(r"^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", re.M)

# Every flop and clock gate of the kit has zero delay. A flop behind a clock gate
# would then race the ungated flops that feed it, so flop and latch outputs get
# 10 ps in Icarus.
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


# Verilator reads no UDP tables, so the kit's three UDPs that the cells in use
# need are written again as modules.
UDP_MODULES = """
module altos_dff (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) q <= d;
endmodule

module altos_dff_err (output q, input clk, input d);
  assign q = 1'b0;
endmodule

module altos_latch (output reg q, input v, input clk, input d);
  always_latch if (clk) q = d;
endmodule
"""


def for_verilator(text):
    text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)
    kept = []
    for module in re.findall(r"^module\b.*?^endmodule\b", text, flags=re.M | re.S):
        if set(re.findall(r"\b(altos_\w+)\s*\(", module)) <= {"altos_dff", "altos_dff_err", "altos_latch"}:
            kept.append(re.sub(r"^(\s*)(altos_\w+)\s*\(", r"\1\2 u_\2 (", module, flags=re.M))
    return "\n\n".join(kept)


def main():
    verilator = "--verilator" in sys.argv
    arguments = [argument for argument in sys.argv[1:] if argument != "--verilator"]
    if len(arguments) != 1:
        sys.exit("usage: cell_models.py [--verilator] OUTPUT.v")

    files = [next((PLATFORM / "stdcell").glob(f"asap7sc7p5t_{name}_RVT_*.v"), None) for name in SOURCES]
    files += [PLATFORM / "stdcell/empty.v", PLATFORM / "fakeram_256x64.v"]
    missing = [str(path) for path in files if path is None or not path.exists()]
    if missing or len(files) != len(SOURCES) + 2:
        sys.exit(f"cannot run: models missing under {PLATFORM}: {missing}")

    cells = drop_timing("\n".join(path.read_text() for path in files[:-1]))
    if verilator:
        cells = for_verilator(cells)
    else:
        cells = OUTPUT_DELAY.sub(r"\1buf #(0.01) (\2, \3);", cells)

    # The kit's fakeram ORs a write into the old word; a write replaces it here.
    ram = drop_timing(files[-1].read_text())
    ram, writes = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", ram)
    if writes != 1:
        sys.exit("cannot run: fakeram_256x64 write statement not found")

    # The kit ships RVT models only, so the other flavours are copies by name. The
    # UDPs are guarded against a second definition.
    models = [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", cells) for flavour in FLAVOURS]
    if verilator:
        models.append(UDP_MODULES)
    Path(arguments[0]).write_text("\n".join(models + ["`timescale 1ns/1ps", ram]))
    print(f"models: ASAP7 cells in {len(FLAVOURS)} flavours and fakeram_256x64 -> {arguments[0]}")


if __name__ == "__main__":
    main()
