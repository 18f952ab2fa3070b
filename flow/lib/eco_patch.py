#!/usr/bin/env python3
"""Functional ECO: copy the fan-in cones of changed registers from a new netlist into a database.

Both synthesized netlists (released and changed RTL) are read, and every register, macro pin
and output port whose fan-in cone differs between them, or which is new, gets the new cone.
A cone net whose function already exists as a net of the released netlist, still driven in
the database by the cell of the same name, is taken from the database instead of copied.
Gates left without a load are removed. Runs in OpenROAD's Python:

    openroad -python eco_patch.py OLD.v NEW.v START.odb EDITS.tcl REPORT.json LEF... LIB...
"""

import hashlib
import json
import os
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PREFIX = os.environ.get("ECO_PREFIX", "eco")


def finish(code, message=None):
    # OpenROAD's Python turns every sys.exit into status 1, so leave directly.
    if message:
        print(message)
    sys.stdout.flush()
    os._exit(code)


# pin directions from LEF

def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


# cell functions from Liberty

def liberty_functions(paths):
    """Output pin functions as Python expressions over input pin names, by cell name."""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    return functions


# reduced ordered BDD, enough to compare cones exactly

class Bdd:
    def __init__(self):
        self.order = {}
        self.nodes = [(None, 0, 0), (None, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.false, self.true = Node(self, 0), Node(self, 1)

    def level(self, index):
        return self.nodes[index][0] if index > 1 else float("inf")

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        if key not in self.unique:
            self.unique[key] = len(self.nodes)
            self.nodes.append(key)
        return self.unique[key]

    def variable(self, name):
        if name not in self.order:
            self.order[name] = len(self.order)
        return Node(self, self.make(self.order[name], 0, 1))

    def apply(self, operator, left, right):
        if operator == "and":
            if left == 0 or right == 0:
                return 0
            if left == 1:
                return right
            if right == 1 or left == right:
                return left
        elif operator == "or":
            if left == 1 or right == 1:
                return 1
            if left == 0:
                return right
            if right == 0 or left == right:
                return left
        else:
            if left == right:
                return 0
            if left == 0:
                return right
            if right == 0:
                return left
        if left > right:
            left, right = right, left
        key = (operator, left, right)
        if key in self.cache:
            return self.cache[key]
        level = min(self.level(left), self.level(right))
        left_low, left_high = self.nodes[left][1:] if self.level(left) == level else (left, left)
        right_low, right_high = self.nodes[right][1:] if self.level(right) == level else (right, right)
        result = self.make(level, self.apply(operator, left_low, right_low), self.apply(operator, left_high, right_high))
        self.cache[key] = result
        return result


class Node:
    def __init__(self, bdd, index):
        self.bdd, self.index = bdd, index

    def __and__(self, other):
        return Node(self.bdd, self.bdd.apply("and", self.index, other.index))

    def __or__(self, other):
        return Node(self.bdd, self.bdd.apply("or", self.index, other.index))

    def __xor__(self, other):
        return Node(self.bdd, self.bdd.apply("xor", self.index, other.index))

    def __invert__(self):
        return Node(self.bdd, self.bdd.apply("xor", self.index, 1))


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|[{},]")


# random simulation signatures, for cones too wide for BDDs

SIGNATURE_BITS = 4096
SIGNATURE_MASK = (1 << SIGNATURE_BITS) - 1


class Signature:
    __slots__ = ("index",)

    def __init__(self, index):
        self.index = index

    def __and__(self, other):
        return Signature(self.index & other.index)

    def __or__(self, other):
        return Signature(self.index | other.index)

    def __xor__(self, other):
        return Signature(self.index ^ other.index)

    def __invert__(self):
        return Signature(~self.index & SIGNATURE_MASK)


def leaf_signature(key):
    return Signature(random.Random(key).getrandbits(SIGNATURE_BITS))


def split_expression(text, widths):
    """Bits of a connection, most significant first: net names or '0' and '1'."""
    bits = []
    for token in TOKEN.findall(text):
        if token in "{},":
            continue
        if token.startswith("\\"):
            bits.append(token[1:])
            continue
        constant = re.match(r"(\d+)'([bhd])([0-9a-fA-F_]+)", token)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
            bits.extend(str((value >> bit) & 1) for bit in reversed(range(width)))
            continue
        select = re.match(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]", token)
        if select:
            name, high = select.group(1), int(select.group(2))
            low = int(select.group(3)) if select.group(3) is not None else high
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            continue
        if token in widths:
            high, low = widths[token]
            step = -1 if high >= low else 1
            bits.extend(f"{token}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(token)
    return bits


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        self.widths = {}
        self.inputs, self.outputs = set(), set()
        for kind, high, low, names in re.findall(
                r"^\s*(input|output|wire|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip().lstrip("\\").strip()
                bits = [name]
                if high:
                    self.widths[name] = (int(high), int(low))
                    step = -1 if int(high) >= int(low) else 1
                    bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
                if kind == "input":
                    self.inputs.update(bits)
                elif kind == "output":
                    self.outputs.update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        cell = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in cell.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                bits = split_expression(expression, self.widths)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if master not in directions:
                finish(1, f"cannot run: no LEF gives the pins of {master}")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    finish(1, f"cannot run: {master} has no pin {pin} in LEF")
                if direction == "OUTPUT":
                    if net in self.driver:
                        finish(1, f"cannot run: {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions
        self.memo = {}

    def is_sequential(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or not master.endswith(("_L", "_R", "_SL"))

    def is_register(self, name):
        # Clock gates are numbered by synthesis, so they count as gates of the clock cone.
        return self.is_sequential(name) and not self.cells[name][0].startswith("ICG")

    def functions_of(self, nets, functions, bdd):
        """Exact functions (BDD nodes) of the given nets, over registers, ports and macro outputs."""
        values = {"0": bdd.false, "1": bdd.true}
        for net in nets:
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                if top not in self.driver:
                    values[top] = bdd.variable("port " + top)
                    stack.pop()
                    continue
                name, pin = self.driver[top]
                master, pins = self.cells[name]
                if self.is_register(name):
                    values[top] = bdd.variable(f"reg {name} {pin}")
                    stack.pop()
                    continue
                inputs = [p for p in pins if self.directions[master][p] != "OUTPUT"]
                pending = [pins[p] for p in inputs if pins[p] not in values]
                if pending:
                    stack.extend(pending)
                    continue
                base = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_L", master)
                function = functions.get(base, {}).get(pin)
                if function is None:
                    # A clock gate's output stands for itself, named by its inputs' functions.
                    values[top] = bdd.variable(f"{base} {pin} " + " ".join(f"{p}={values[pins[p]].index}" for p in sorted(inputs)))
                else:
                    value = eval(function, {}, {p: values[pins[p]] for p in inputs})
                    values[top] = value if isinstance(value, Node) else (bdd.true if value else bdd.false)
                stack.pop()
        return values

    def signatures_of(self, nets, functions):
        """Signatures of the given nets under the same random values of registers, ports and macros."""
        values = {"0": Signature(0), "1": Signature(SIGNATURE_MASK)}
        for net in nets:
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                if top not in self.driver:
                    values[top] = leaf_signature("port " + top)
                    stack.pop()
                    continue
                name, pin = self.driver[top]
                master, pins = self.cells[name]
                if self.is_register(name):
                    values[top] = leaf_signature(f"reg {name} {pin}")
                    stack.pop()
                    continue
                inputs = [p for p in pins if self.directions[master][p] != "OUTPUT"]
                pending = [pins[p] for p in inputs if pins[p] not in values]
                if pending:
                    stack.extend(pending)
                    continue
                base = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_L", master)
                function = functions.get(base, {}).get(pin)
                if function is None:
                    values[top] = leaf_signature(f"{base} {pin} " + " ".join(f"{p}={values[pins[p]].index}" for p in sorted(inputs)))
                else:
                    value = eval(function, {}, {p: values[pins[p]] for p in inputs})
                    values[top] = value if isinstance(value, Signature) else Signature(SIGNATURE_MASK if value else 0)
                stack.pop()
        return values

    def endpoints(self):
        """Register and macro inputs, and output ports: (key, net)."""
        points = []
        for name, (master, pins) in self.cells.items():
            if self.is_register(name):
                for pin, net in pins.items():
                    if self.directions[master][pin] != "OUTPUT":
                        points.append((f"{name}/{pin}", net))
        for port in self.outputs:
            points.append((f"port {port}", port))
        return points


def prove_equal(old, new, pairs, functions):
    """The new nets of pairs (new net -> old net) whose function equals the old net's, proved by
    Yosys's equiv_simple over registers, ports and macros of the same names."""
    # equiv_simple proves each pair with the other pairs' equalities as assumptions, so a pair is
    # proved only in a run in which every pair is proved: the pairs that a run leaves unproven are
    # dropped and the rest are run again. The cones are acyclic, so the proofs of such a run hold.
    keys = sorted(pairs)
    while keys:
        good = prove_together(old, new, {net: pairs[net] for net in keys}, functions)
        if good is None:
            return set()
        if len(good) == len(keys):
            return good
        keys = sorted(good)
    return set()


def prove_together(old, new, pairs, functions):
    """The new nets of pairs that one equiv_simple run proves, None where a gate has no function."""
    import subprocess
    import tempfile
    leaf_names = {}

    def leaf(key):
        return leaf_names.setdefault(key, f"l_{len(leaf_names)}")

    def module(netlist, label, outputs):
        lines, wires, done = [], {}, set()

        def wire(net):
            if net == "0":
                return "1'b0"
            if net == "1":
                return "1'b1"
            if net not in netlist.driver:
                return leaf("port " + net)
            name, pin = netlist.driver[net]
            if netlist.is_sequential(name):
                return leaf(f"reg {name} {pin}")
            return wires.setdefault(net, f"{label[0]}_{len(wires)}")

        stack = list(outputs.values())
        while stack:
            net = stack.pop()
            if net in done or net in ("0", "1") or net not in netlist.driver:
                continue
            done.add(net)
            name, pin = netlist.driver[net]
            if netlist.is_sequential(name):
                continue
            master, pins = netlist.cells[name]
            base = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_L", master)
            function = functions.get(base, {}).get(pin)
            if function is None:
                return None
            inputs = {p: n for p, n in pins.items() if netlist.directions[master][p] != "OUTPUT"}
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: wire(inputs[m.group(1)]) if m.group(1) in inputs else m.group(1), function)
            lines.append(f"  assign {wire(net)} = {expression};")
            stack.extend(inputs.values())
        body = [f"  wire {name};" for name in wires.values()] + lines
        body += [f"  assign c_{index} = {wire(net)};" for index, net in outputs.items()]
        return label, body

    keys = sorted(pairs)
    old_module = module(old, "old_cones", {index: pairs[net] for index, net in enumerate(keys)})
    new_module = module(new, "new_cones", {index: net for index, net in enumerate(keys)})
    if old_module is None or new_module is None:
        return None
    ports = sorted(leaf_names.values(), key=lambda name: int(name[2:]))
    header = ", ".join([f"input {name}" for name in ports] + [f"output c_{index}" for index in range(len(keys))])
    text = ""
    for label, body in (old_module, new_module):
        text += f"module {label}({header});\n" + "\n".join(body) + "\nendmodule\n"
    with tempfile.TemporaryDirectory() as folder:
        with open(f"{folder}/cones.v", "w") as out:
            out.write(text)
        script = "read_verilog cones.v; equiv_make old_cones new_cones equiv; hierarchy -top equiv; " \
                 "equiv_simple; equiv_status"
        result = subprocess.run(["yosys", "-p", script], cwd=folder, capture_output=True, text=True)
        output = result.stdout + result.stderr
        total = re.search(r"Found (\d+) \$equiv cells", output)
        if result.returncode != 0 or total is None or int(total.group(1)) != len(keys):
            finish(1, f"cannot run: yosys did not compare the cones: {output[-2000:]}")
        unproven = {int(index) for index in re.findall(r"Unproven \$equiv \S+: \\?c_(\d+)_gold", output)}
        proven_count = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", output)
        if proven_count is None or int(proven_count.group(2)) != len(unproven):
            finish(1, f"cannot run: unparsed equiv_status report: {output[-2000:]}")
    return {net for index, net in enumerate(keys) if index not in unproven}


def main():
    old_path, new_path, start, out, report_path, *views = sys.argv[1:]
    directions = lef_directions([path for path in views if path.endswith(".lef")])
    functions = liberty_functions([path for path in views if ".lib" in path])
    old, new = Netlist(old_path, directions), Netlist(new_path, directions)
    old_points, new_points = dict(old.endpoints()), dict(new.endpoints())

    # Endpoints are compared only in the instances that the RTL change touches. Elsewhere the two
    # syntheses differ in which of two merged, equal registers keeps its name.
    scope = os.environ.get("ECO_SCOPE", "").split()
    if scope:
        new_points = {key: net for key, net in new_points.items() if key.startswith(tuple(scope))}
        old_points = {key: net for key, net in old_points.items() if key.startswith(tuple(scope))}
    # With ECO_SIGNATURES, every data input in the scope takes its new cone, and an old net with
    # the same random simulation signature as a cone net is a candidate for reuse, which Yosys
    # proves below. Signatures alone do not prove two nets equal: B12's first build, which reused
    # every signature match, failed the partition's gate-level runs (a child wrote rows with no
    # credit), since two nets that differ only under a rare condition such as an underrun agree on
    # every random pattern.
    if os.environ.get("ECO_SIGNATURES"):
        changed = sorted((key, net) for key, net in new_points.items() if key.endswith("/D"))
        new_values = new.signatures_of([net for _, net in changed], functions)
        old_values = old.signatures_of(sorted(old.driver), functions)
    else:
        bdd = Bdd()
        new_values = new.functions_of(sorted(new_points.values()), functions, bdd)
        old_values = old.functions_of(sorted(old_points.values()), functions, bdd)
        changed = []
        for key, net in sorted(new_points.items()):
            if key not in old_points or old_values[old_points[key]].index != new_values[net].index:
                changed.append((key, net))
    removed_points = sorted(set(old_points) - set(new_points))
    new_registers = sorted({key.split("/")[0] for key, _ in changed if key.split("/")[0] in new.cells
                            and key.split("/")[0] not in old.cells})
    print(f"ECO: {len(changed)} endpoints changed, {len(new_registers)} new registers, "
          f"{len(removed_points)} endpoints gone")
    for key, _ in changed:
        print(f"ECO changed: {key}")
    # Registers that the change drops (or widens, so that synthesis names them anew) leave the
    # database once their loads are mended: see the removal step below.
    removed_registers = sorted({key.split("/")[0] for key in removed_points if not key.startswith("port ")})
    for key in removed_points:
        if key.startswith("port "):
            finish(1, f"cannot run: output {key} removed by the change")
    for name in removed_registers:
        if name in new.cells:
            finish(1, f"cannot run: register {name} lost an input but is still in {new_path}")
        print(f"ECO removed: {name}")

    # Names from an escaped Verilog identifier keep their brackets escaped in the database.
    def find(finder, name):
        found = finder(name)
        if found is None and "[" in name:
            found = finder(name.replace("[", "\\[").replace("]", "\\]"))
        return found

    # functions of the released netlist that the database still holds
    import odb
    db = odb.dbDatabase.create()
    if odb.read_db(db, start) is None or db.getChip() is None:
        finish(1, f"cannot run: cannot read {start}")
    block = db.getChip().getBlock()
    available = {}
    for net, (name, pin) in old.driver.items():
        if old.is_sequential(name) or net not in old_values:
            continue
        found = find(block.findNet, net)
        if found is None:
            continue
        driver = [iterm for iterm in found.getITerms() if iterm.isOutputSignal()]
        inst = find(block.findInst, name)
        if inst is not None and len(driver) == 1 and driver[0].getInst().getName() == inst.getName() \
                and driver[0].getMTerm().getName() == pin:
            available.setdefault(old_values[net].index, net)

    # cells to copy, from each changed endpoint back to registers, ports, constants and reused nets
    def cone_walk(allowed):
        copies, leaves, reused = {}, {}, {}
        stack = [net for _, net in changed]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ("0", "1"):
                leaves[net] = ("const", net)
                continue
            if net not in new.driver:
                if net not in new.inputs:
                    finish(1, f"cannot run: {net} has no driver in {new_path}")
                leaves[net] = ("port", net)
                continue
            name, pin = new.driver[net]
            if new.is_sequential(name):
                leaves[net] = ("reg", name, pin)
                continue
            if new_values[net].index in available and allowed(net):
                reused[net] = available[new_values[net].index]
                continue
            copies[name] = new.cells[name]
            master, pins = new.cells[name]
            for input_pin, input_net in pins.items():
                if directions[master][input_pin] != "OUTPUT":
                    stack.append(input_net)
        return copies, leaves, reused

    if os.environ.get("ECO_SIGNATURES"):
        # A signature match is only a candidate: each reuse is proved by Yosys (equiv_simple) on
        # the two cones, back to registers, ports and macros of the same names, and a candidate
        # that is not proved is copied, which may bring new candidates from further back.
        proved, refused = set(), set()
        for attempt in range(1, 11):
            copies, leaves, reused = cone_walk(lambda net: net not in refused)
            pending = {net: old_net for net, old_net in reused.items() if net not in proved}
            if not pending:
                break
            good = prove_equal(old, new, pending, functions)
            proved |= good
            refused |= set(pending) - good
            print(f"ECO: proof round {attempt}: {len(good)} of {len(pending)} reused nets proved equal")
        else:
            finish(1, "cannot run: the reused nets did not settle in 10 proof rounds")
        print(f"ECO: {len(proved)} reused nets proved, {len(refused)} refused and copied")
    else:
        copies, leaves, reused = cone_walk(lambda net: True)

    # edits, made here to find the dead gates and written out as a Tcl script for the layout session
    commands = []

    def braced(text):
        return "{" + text + "}"

    def net_name(net):
        return f"{PREFIX}.{net}"

    def new_net(name):
        found = block.findNet(name)
        if found is None:
            found = odb.dbNet_create(block, name)
            commands.append(f"eco_net {braced(name)}")
        return found

    def connect(inst, pin, net):
        inst.findITerm(pin).connect(net)
        commands.append(f"eco_connect {braced(inst.getName())} {pin} {braced(net.getName())}")

    def database_net(net):
        if net in reused:
            return find(block.findNet, reused[net])
        leaf = leaves.get(net)
        if leaf is None:
            return new_net(net_name(net))
        if leaf[0] == "port":
            bterm = block.findBTerm(net)
            if bterm is None:
                finish(1, f"cannot run: no port {net} in {start}")
            # Inputs reach the logic through their input and hold buffers. An input that the
            # released logic left unread gets an input buffer of its own, as the flow gives the
            # others.
            port_net = bterm.getNet()
            loads = [iterm for iterm in port_net.getITerms() if iterm.isInputSignal()]
            if not loads:
                buffer = create(os.environ.get("ECO_INPUT_BUFFER", "BUFx2_ASAP7_75t_L"), f"{PREFIX}.input_" + re.sub(r"\W", "_", net))
                added.append(buffer.getName())
                connect(buffer, "A", port_net)
                buffered = new_net(net_name("input_" + re.sub(r"\W", "_", net)))
                connect(buffer, "Y", buffered)
                return buffered
            while True:
                loads = [iterm for iterm in port_net.getITerms() if iterm.isInputSignal()]
                if len(loads) != 1 or not re.match(r"(BUF|HB)", loads[0].getInst().getMaster().getName()):
                    return port_net
                port_net = [iterm for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal()][0].getNet()
        if leaf[0] == "reg":
            if leaf[1] in new_registers:
                return new_net(net_name(net))
            inst = find(block.findInst, leaf[1])
            if inst is None:
                finish(1, f"cannot run: no register {leaf[1]} in {start}")
            iterm = inst.findITerm(leaf[2])
            if iterm is None or iterm.getNet() is None:
                finish(1, f"cannot run: {leaf[1]}/{leaf[2]} is not connected in {start}")
            return iterm.getNet()
        finish(1, f"cannot run: constant {net} in a copied cone is not handled")

    def create(master, name):
        if db.findMaster(master) is None:
            finish(1, f"cannot run: no master {master}")
        inst = odb.dbInst_create(block, db.findMaster(master), name)
        commands.append(f"eco_inst {master} {braced(name)}")
        return inst

    added = []
    for name in sorted(copies):
        master, pins = copies[name]
        inst = create(master, f"{PREFIX}.{name}")
        added.append(inst.getName())
        for pin, net in sorted(pins.items()):
            connect(inst, pin, database_net(net))

    # new registers as scan flops, stitched in the layout session
    scan_master = os.environ.get("ECO_SCAN_FLOP", "SDFHx1_ASAP7_75t_L")
    for name in new_registers:
        master, pins = new.cells[name]
        if not master.startswith("DFFHQN"):
            finish(1, f"cannot run: new register {name} is a {master}, not a DFFHQN")
        # The flow's registers keep a bus bit's brackets escaped in the database, as the netlist
        # writers expect: with plain brackets a new register's pins lost their parasitics in
        # sign-off's SPEF (E5's first build, 44 nets).
        inst = create(scan_master, name.replace("[", "\\[").replace("]", "\\]"))
        added.append(inst.getName())
        connect(inst, "QN", database_net(pins["QN"]))
        clock = pins["CLK"]
        siblings = sorted(find(block.findInst, other).getName() for other, (_, other_pins) in new.cells.items()
                          if new.is_register(other) and other not in new_registers
                          and other_pins.get("CLK") == clock and find(block.findInst, other) is not None)
        commands.append(f"eco_register {braced(inst.getName())} {{{' '.join(braced(sibling) for sibling in siblings)}}}")

    # changed endpoints onto their new cones; the old nets keep their other loads
    old_nets = []
    for key, net in changed:
        if key.startswith("port "):
            finish(1, f"cannot run: output port {key} changed without a register")
        name, pin = key.split("/")
        if name in new_registers and pin == "CLK":
            continue
        inst = find(block.findInst, name)
        iterm = inst.findITerm(pin)
        if iterm.getNet() is not None:
            old_nets.append(iterm.getNet().getName())
            iterm.disconnect()
            commands.append(f"eco_disconnect {braced(inst.getName())} {pin}")
        connect(inst, pin, database_net(net))

    # Removed registers: a scan flop's successor in its chain takes the flop's scan input, so the
    # chain closes around it (with one inversion fewer, as SDFH chains invert on each flop); its
    # data input's cone and the gates that read its output go with the dead gates below.
    # A chain load is a scan input, or a buffer (a hold buffer of the shift path) whose only
    # load is one; the run of buffers stays in front of the successor.
    def chain_load(iterm, depth=0):
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SI" and SEQUENTIAL.match(master):
            return True
        if not re.match(r"(BUF|HB)", master) or depth > 8:
            return False
        outputs = [term.getNet() for term in inst.getITerms() if term.isOutputSignal()]
        if len(outputs) != 1 or outputs[0] is None or outputs[0].getBTerms():
            return False
        loads = [term for term in outputs[0].getITerms() if not term.isOutputSignal()]
        return len(loads) == 1 and chain_load(loads[0], depth + 1)

    removed = []
    removed_outputs = []
    for name in removed_registers:
        inst = find(block.findInst, name)
        if inst is None:
            finish(1, f"cannot run: no register {name} in {start}")
        terms = {iterm.getMTerm().getName(): iterm for iterm in inst.getITerms()}
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        scan_in = terms["SI"].getNet() if "SI" in terms else None
        for net in outputs:
            if net.getBTerms():
                finish(1, f"cannot run: removed register {name} drives port {net.getBTerms()[0].getName()}")
            for iterm in list(net.getITerms()):
                if iterm.isOutputSignal() or not chain_load(iterm):
                    continue
                if scan_in is None:
                    finish(1, f"cannot run: removed register {name} has a chain successor and no scan input")
                successor, pin = iterm.getInst(), iterm.getMTerm().getName()
                iterm.disconnect()
                commands.append(f"eco_disconnect {braced(successor.getName())} {pin}")
                connect(successor, pin, scan_in)
                print(f"ECO: {successor.getName()}/{pin} takes the scan input of {name}")
        removed_outputs.extend(net.getName() for net in outputs)
        inputs = [iterm.getNet().getName() for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None
                  and iterm.getMTerm().getName() not in ("CLK", "SE", "SI")]
        removed.append(inst.getName())
        commands.append(f"eco_remove_inst {braced(inst.getName())}")
        odb.dbInst_destroy(inst)
        old_nets.extend(inputs + [net.getName() for net in outputs])

    # gates left without a load
    queue = list(old_nets)
    while queue:
        net = block.findNet(queue.pop())
        if net is None:
            continue
        sinks = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]
        if sinks or net.getBTerms():
            continue
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if any(SEQUENTIAL.match(inst.getMaster().getName()) or inst.getMaster().isBlock() for inst in drivers):
            continue
        for inst in drivers:
            inputs = [iterm.getNet().getName() for iterm in inst.getITerms()
                      if iterm.isInputSignal() and iterm.getNet() is not None]
            removed.append(inst.getName())
            commands.append(f"eco_remove_inst {braced(inst.getName())}")
            odb.dbInst_destroy(inst)
            queue.extend(inputs)
        commands.append(f"eco_remove_net {braced(net.getName())}")
        odb.dbNet_destroy(net)

    # Every gate that read a removed register must have gone with the old cones.
    for name in removed_outputs:
        net = block.findNet(name)
        if net is not None and [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]:
            loads = [iterm.getInst().getName() for iterm in net.getITerms() if not iterm.isOutputSignal()]
            finish(1, f"cannot run: {name}, the output of a removed register, still has loads: {loads[:5]}")

    report = {
        "changed_endpoints": [key for key, _ in changed],
        "new_registers": new_registers,
        "removed_registers": removed_registers,
        "cells_added": added,
        "cells_removed": removed,
        "nets_reused": dict(sorted(reused.items())),
    }
    with open(report_path, "w") as handle:
        json.dump(report, handle, indent=1)
    with open(out, "w") as handle:
        handle.write(f"# generated by flow/lib/eco_patch.py from {os.path.basename(new_path)}\n")
        handle.write("\n".join(commands) + "\n")
    print(f"ECO: {len(added)} cells added, {len(removed)} removed, {len(reused)} nets reused, "
          f"{len(commands)} edits")
    finish(0)


if __name__ == "__main__":
    main()
