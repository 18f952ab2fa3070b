"""Hold the placed wsb_bank and its flow settings to the floorplan and scan targets.

Run as: openroad -python scripts/check_floorplan.py [DATABASE] [CONFIG]
"""

import os
import re
import sys

import odb

DATABASE = "build/wsb_bank/results/asap7/wsb_bank/base/3_place.odb"
CONFIG = "flow/wsb_bank/config.mk"

# targets
UTILIZATION = (0.48, 0.60)
ASPECT = (3.6, 4.4)
CHANNEL_UM = (9.0, 11.0)
TOP_LAYER = "M6"
PIN_LAYERS = {"M5", "M6"}
CHAINS = 2
SPINE_SIDE = re.compile(r"^(core_clk|core_rst_n|spine_\w+|ret_\w+|test_mode|scan_\w+)(\[\d+\])?$")
PE_SIDE = re.compile(r"^pe_row_\w+\[\d+\]$")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

misses = []


def report(item, ok, detail):
    print(f"{'ok  ' if ok else 'MISS'} {item}: {detail}")
    if not ok:
        misses.append(item)


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def pe_order(child):
    names = [f"pe_row_{field}[{child}]" for field in ("credit", "valid", "last", "fp8")]
    names += [f"pe_row_addr[{child * 10 + bit}]" for bit in range(10)]
    names += [f"pe_row_data[{child * 128 + bit}]" for bit in range(128)]
    return names


def pin_box(bterm):
    box = bterm.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def pin_layer(bterm):
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            return shape.getTechLayer().getName()
    return None


def follow_chain(block, port, scan_flops):
    """Walk from a scan_in port to a scan_out port, flop by flop through SI and QN,
    searching each net's buffer tree for the next SI pin."""
    net = block.findBTerm(port).getNet()
    length = 0
    seen = set()
    while True:
        found = None
        nets = [net]
        while nets and found is None:
            current = nets.pop(0)
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    return length, bterm.getName()
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SI" and inst.getName() in scan_flops:
                    found = inst
                    break
                if iterm.isInputSignal() and re.match(r"^(BUF|HB)", inst.getMaster().getName()):
                    nets += [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]
        if found is None or found.getName() in seen:
            return length, None
        seen.add(found.getName())
        length += 1
        net = found.findITerm("QN").getNet()


def wire_layers(wire):
    found = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    step = decoder.next()
    while step != odb.dbWireDecoder.END_DECODE:
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            found.add(decoder.getLayer().getName())
        step = decoder.next()
    return found


def main():
    database = sys.argv[1] if len(sys.argv) > 1 else DATABASE
    settings = read_settings(sys.argv[2] if len(sys.argv) > 2 else CONFIG)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    width = core.dx() / dbu
    height = core.dy() / dbu

    # outline and utilization
    cell_area = 0.0
    macros = []
    flops = []
    scan_flops = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros.append(inst)
            cell_area += area
            continue
        if master.isFiller() or master.getName().startswith(("FILL", "DECAP")):
            continue
        cell_area += area
        if master.isSequential() and not master.getName().startswith("ICG"):
            flops.append(inst)
            if inst.findITerm("SI") is not None:
                scan_flops.add(inst.getName())
    utilization = cell_area / (width * height)
    target = float(settings.get("BANK_UTILIZATION", "nan"))
    report("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1] and UTILIZATION[0] <= target <= UTILIZATION[1],
           f"{100 * utilization:.1f}% placed, {100 * target:.0f}% set (cells, taps and macros over the core)")
    aspect = width / height
    report("aspect", ASPECT[0] <= aspect <= ASPECT[1], f"{width:.2f} x {height:.2f} um, {aspect:.2f}:1")

    # macros: a row on the south edge, MY then R0 in each pair, pins facing the channel
    macros.sort(key=lambda inst: inst.getBBox().xMin())
    orients = [inst.getOrient() for inst in macros]
    report("macro orientations", orients == ["MY", "R0", "MY", "R0"], " ".join(orients))
    pitch = 0.048 * dbu
    south = all(0 <= inst.getBBox().yMin() - core.yMin() < pitch for inst in macros)
    report("macros on the south edge", south and len(macros) == 4, f"{len(macros)} macros")
    for pair in range(len(macros) // 2):
        west, east = macros[2 * pair], macros[2 * pair + 1]
        channel = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
        report(f"pin channel {pair}", CHANNEL_UM[0] <= channel <= CHANNEL_UM[1], f"{channel:.2f} um")
    band = (core.yMax() - max(inst.getBBox().yMax() for inst in macros)) / dbu if macros else 0.0
    report("band north of the macros", band >= 5.0, f"{band:.2f} um")

    # keep-outs: rows cut around every macro, and a partial blockage in each channel
    rows_clear = True
    for row in block.getRows():
        box = row.getBBox()
        for inst in macros:
            bbox = inst.getBBox()
            if box.xMin() < bbox.xMax() and bbox.xMin() < box.xMax() and box.yMin() < bbox.yMax() and bbox.yMin() < box.yMax():
                rows_clear = False
    report("rows cut around macros", rows_clear, "no row runs under a macro" if rows_clear else "a row runs under a macro")
    channels = 0
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        for pair in range(len(macros) // 2):
            west, east = macros[2 * pair], macros[2 * pair + 1]
            if box.xMin() >= west.getBBox().xMax() and box.xMax() <= east.getBBox().xMin() and blockage.isSoft():
                channels += 1
    report("channel keep-outs", channels == len(macros) // 2, f"{channels} soft blockages in pin channels")
    macro_top = max((inst.getBBox().yMax() for inst in macros), default=0)
    caps = [blockage for blockage in block.getBlockages()
            if blockage.isSoft() and 0 < blockage.getMaxDensity() < 100 and blockage.getBBox().yMin() >= macro_top]
    report("band caps", len(caps) == len(macros) // 2,
           f"{len(caps)} capped bands north of the pairs, at {', '.join(f'{cap.getMaxDensity():.0f}%' for cap in caps)}")

    # pins: spine side south, PE side north, child 0 west, in the agreed order
    wrong_side = []
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        name = bterm.getName()
        x0, y0, x1, y1 = pin_box(bterm)
        if SPINE_SIDE.match(name) and y0 != die.yMin():
            wrong_side.append(name)
        elif PE_SIDE.match(name) and y1 != die.yMax():
            wrong_side.append(name)
        elif not SPINE_SIDE.match(name) and not PE_SIDE.match(name):
            wrong_side.append(name)
    report("pin sides", not wrong_side, "spine south, PE rows north" if not wrong_side else f"misplaced: {wrong_side[:6]}")
    under = []
    for bterm in block.getBTerms():
        if bterm.getSigType() == "SIGNAL" and SPINE_SIDE.match(bterm.getName()):
            x0, y0, x1, y1 = pin_box(bterm)
            if any(macros[2 * pair].getBBox().xMin() <= x1 and x0 <= macros[2 * pair + 1].getBBox().xMax()
                   for pair in range(len(macros) // 2)):
                under.append(bterm.getName())
    report("spine pins clear of the pairs", not under,
           "none under a macro or channel" if not under else f"{len(under)} under a pair: {under[:6]}")
    middle = (die.xMin() + die.xMax()) / 2
    for child in range(2):
        names = pe_order(child)
        xs = [pin_box(block.findBTerm(name))[0] for name in names]
        halves = all((x < middle) == (child == 0) for x in xs)
        ordered = all(a < b for a, b in zip(xs, xs[1:]))
        report(f"child {child} PE pins", halves and ordered,
               f"{len(names)} pins on the {'west' if child == 0 else 'east'} half, west to east in order"
               if halves and ordered else "out of half or out of order")
    layers = {pin_layer(bterm) for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"}
    report("pin layers", layers <= PIN_LAYERS, " ".join(sorted(layers)))

    # routing layers: pins, global-route guides and routed wires
    top = settings.get("MAX_ROUTING_LAYER")
    used = set(layers)
    try:
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            used |= {guide.getLayer().getName() for guide in net.getGuides()}
            if net.getWire() is not None:
                used |= wire_layers(net.getWire())
        highest = max(LAYER_ORDER.index(layer) for layer in used if layer in LAYER_ORDER)
        report("routing layers", top == TOP_LAYER and highest <= LAYER_ORDER.index(TOP_LAYER),
               f"MAX_ROUTING_LAYER {top}, highest signal layer in use {LAYER_ORDER[highest]}")
    except Exception as error:
        report("routing layers", False, f"could not read the signal layers: {error}")

    # scan
    share = len(scan_flops) / len(flops) if flops else 0.0
    report("scan flops", share == 1.0, f"{len(scan_flops)} of {len(flops)} flops ({100 * share:.1f}%)")
    covered = 0
    for chain in range(CHAINS):
        length, end = follow_chain(block, f"scan_in[{chain}]", scan_flops)
        covered += length
        report(f"scan chain {chain}", end == f"scan_out[{chain}]", f"{length} flops, ends at {end}")
    report("chains cover the scan flops", covered == len(scan_flops), f"{covered} of {len(scan_flops)}")

    print(f"{len(misses)} misses" if misses else "floorplan and scan targets met")
    return 1 if misses else 0


# openroad -python turns every sys.exit into status 1, so the status is set directly.
code = main()
sys.stdout.flush()
os._exit(code)
