#!/usr/bin/env python3
"""Channels between the partitions at the top, and the partition's own outline.

Run as: openroad -python scripts/channel_check.py TOP.odb PARTITION.odb
"""

import os
import sys

CHANNEL_UM = 12.0
UTILIZATION = (0.48, 0.60)
ASPECT = (3.6, 4.4)

misses = []


def finish(code, message=None):
    # OpenROAD's Python turns every sys.exit into status 1, so leave directly.
    if message:
        print(message)
    sys.stdout.flush()
    os._exit(code)


def report(item, ok, detail):
    print(f"{'ok  ' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        misses.append(item)


def read_block(path):
    import odb
    if not os.path.isfile(path):
        finish(1, f"cannot run: {path} missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        finish(1, f"cannot run: no design in {path}")
    return db.getChip().getBlock()


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def channels(block):
    dbu = block.getDbUnitsPerMicron()
    boxes = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and inst.getMaster().getName() == "wsb_bank":
            if not inst.isPlaced():
                finish(1, f"cannot run: {inst.getName()} is not placed")
            box = inst.getBBox()
            boxes[inst.getName()] = [value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
    if len(boxes) != 8:
        finish(1, f"cannot run: {len(boxes)} wsb_bank instances placed, 8 expected")

    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential() and inst.isPlaced()]
    names = sorted(boxes)
    for first in names:
        for second in names:
            a, b = boxes[first], boxes[second]
            # a neighbour to the east, or to the north, with nothing between
            if overlap(a[1], a[3], b[1], b[3]) > 0 and b[0] >= a[2]:
                gap = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
                width = b[0] - a[2]
            elif overlap(a[0], a[2], b[0], b[2]) > 0 and b[1] >= a[3]:
                gap = (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
                width = b[1] - a[3]
            else:
                continue
            if any(overlap(gap[0], gap[2], box[0], box[2]) > 0 and overlap(gap[1], gap[3], box[1], box[3]) > 0
                   for name, box in boxes.items() if name not in (first, second)):
                continue
            registers = sum(1 for inst in flops if inside(inst, gap, dbu))
            yield first, second, width, registers


def inside(inst, gap, dbu):
    x, y = inst.getLocation()
    return gap[0] <= x / dbu < gap[2] and gap[1] <= y / dbu < gap[3]


def main():
    if len(sys.argv) != 3:
        finish(2, "usage: channel_check.py TOP.odb PARTITION.odb")

    # channels between neighbouring partitions; a band that holds registers (the spine) is no plain channel
    plain = 0
    for first, second, width, registers in channels(read_block(sys.argv[1])):
        if registers:
            print(f"band {first} - {second}: {width:.3f} um with {registers} registers, not a plain channel")
            continue
        plain += 1
        report(f"channel {first} - {second}", width <= CHANNEL_UM, f"{width:.3f} um (at most {CHANNEL_UM} um)")
    if plain == 0:
        finish(1, "cannot run: no plain channel found between the partitions")

    # partition outline: cells, taps and macros over the core
    block = read_block(sys.argv[2])
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    width, height = core.dx() / dbu, core.dy() / dbu
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    utilization = area / dbu / dbu / (width * height)
    report("partition utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
           f"{100 * utilization:.1f}% (cells, taps and macros over the core; {100 * UTILIZATION[0]:.0f} to "
           f"{100 * UTILIZATION[1]:.0f}%)")
    report("partition aspect", ASPECT[0] <= width / height <= ASPECT[1],
           f"core {width:.3f} x {height:.3f} um, {width / height:.2f}:1 ({ASPECT[0]} to {ASPECT[1]})")

    print(f"channel-check: {len(misses)} misses")
    finish(1 if misses else 0)


if __name__ == "__main__":
    main()
