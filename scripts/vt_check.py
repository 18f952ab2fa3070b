#!/usr/bin/env python3
"""SLVT share of the standard cells in databases or netlists.

A .odb needs OpenROAD's Python (openroad -python). An argument PATH:COUNT counts
that level COUNT times, as the partition is placed eight times in the cluster.
"""

import os
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.25
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def finish(code, message=None):
    # OpenROAD's Python turns every sys.exit into status 1, so leave directly.
    if message:
        print(message)
    sys.stdout.flush()
    os._exit(code)


def masters_from_database(path):
    import odb
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise OSError(f"cannot read {path}")
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            yield master.getName(), master.getWidth() * master.getHeight() / 1e6


def masters_from_netlist(path):
    with open(path) as netlist:
        for match in CELL.finditer(netlist.read()):
            yield match.group(1), 0.0


def main():
    if len(sys.argv) < 2:
        finish(2, "usage: vt_check.py DATABASE_OR_NETLIST[:COUNT] ...")

    total_cells, total_area = Counter(), Counter()
    for argument in sys.argv[1:]:
        path, _, count = argument.partition(":")
        copies = int(count or 1)
        if not os.path.isfile(path):
            finish(1, f"cannot run: {path} missing")
        reader = masters_from_database if path.endswith(".odb") else masters_from_netlist
        cells, area = Counter(), Counter()
        try:
            for name, size in reader(path):
                flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", name)
                if PHYSICAL.match(name):
                    continue
                if flavour is None:
                    finish(1, f"cannot run: {path} holds {name}, which is no ASAP7 standard cell")
                cells[flavour.group(1)] += 1
                area[flavour.group(1)] += size
        except (OSError, ImportError) as error:
            finish(1, f"cannot run: {error}")
        if not cells:
            finish(1, f"cannot run: no standard cells in {path}")
        shares = ", ".join(f"{vt}VT {cells[vt]}" for vt in ("SL", "L", "R"))
        print(f"{path}: {sum(cells.values())} cells ({shares}), SLVT {100 * cells['SL'] / sum(cells.values()):.2f}%"
              + (f", counted {copies} times" if copies > 1 else ""))
        for vt in cells:
            total_cells[vt] += copies * cells[vt]
            total_area[vt] += copies * area[vt]

    share = total_cells["SL"] / sum(total_cells.values())
    area_share = total_area["SL"] / sum(total_area.values()) if sum(total_area.values()) else 0.0
    verdict = "ok  " if share <= SLVT_LIMIT else "FAIL"
    print(f"{verdict} SLVT share {100 * share:.2f}% of {sum(total_cells.values())} cells (limit {100 * SLVT_LIMIT:.0f}%)"
          + (f", {100 * area_share:.2f}% of cell area" if area_share else ""))
    finish(0 if share <= SLVT_LIMIT else 1)


if __name__ == "__main__":
    main()
