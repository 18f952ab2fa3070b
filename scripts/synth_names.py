#!/usr/bin/env python3
"""Gives a new synthesis of a changed RTL the released synthesis's names for its unnamed
registers and clock gates.

usage: synth_names.py RELEASED.v NEW.v OUT.v

Yosys names the registers that the RTL leaves unnamed, and the clock gates that synthesis puts
in, by a running count (_72799_), so a change ahead of them shifts every name, and sign-off's
equivalence check, which pairs registers by name, then pairs unlike registers. The unnamed
clock gates of both netlists are paired by the named registers behind them (in the order of their
counts where several gates share a set), and the unnamed registers in the order of their counts.
Each pair must have the same cell, each clock gate the same registers behind it (by their names
after the renaming), and each register a clock from the paired gate or the same named net; the
script stops otherwise. A new cell that already holds one of the names that it gives out is renamed
with the suffix 'r'. A wrong pairing can only make the equivalence check fail, since the
netlist is otherwise written out as it is.
"""
import re
import sys

CELL = re.compile(r"^(\s*)(\S+) (\\\S+ |\S+) \($", re.M)
AUTO = re.compile(r"^_\d+_$")
SEQUENTIAL = re.compile(r"^(ICG|DFF|SDF|DHL|DLL|ASYNC)")


def fail(message):
    print(f"synth_names: {message}", file=sys.stderr)
    sys.exit(1)


def cells(text):
    """Instance name -> (master, {pin: net}), in file order."""
    found = {}
    for match in CELL.finditer(text):
        master, name = match.group(2), match.group(3).strip()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        end = text.find(");", match.end())
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", text[match.end():end]))
        found[name] = (master, {pin: net.strip() for pin, net in pins.items()})
    return found


def auto_sequential(found):
    names = [name for name, (master, _) in found.items() if AUTO.match(name) and SEQUENTIAL.match(master)]
    return sorted(names, key=lambda name: int(name.strip("_")))


def main():
    if len(sys.argv) != 4:
        fail("usage: synth_names.py RELEASED.v NEW.v OUT.v")
    released_path, new_path, out_path = sys.argv[1:]
    released_text = open(released_path).read()
    new_text = open(new_path).read()
    released, new = cells(released_text), cells(new_text)
    old_names, new_names = auto_sequential(released), auto_sequential(new)
    if not old_names or len(old_names) != len(new_names):
        fail(f"cannot run: {len(old_names)} unnamed registers and clock gates in {released_path}, "
             f"{len(new_names)} in {new_path}")

    def clock_loads(found):
        loads = {}
        for name, (master, pins) in found.items():
            if SEQUENTIAL.match(master) and not master.startswith("ICG") and "CLK" in pins:
                loads.setdefault(pins["CLK"], []).append(name)
        return loads

    def gate_keys(found, names):
        """Clock gate -> its named registers, and the gates that share one such set."""
        loads = clock_loads(found)
        keys = {}
        for name in names:
            master, pins = found[name]
            if master.startswith("ICG"):
                keys[name] = tuple(sorted(load for load in loads.get(pins["GCLK"], []) if not AUTO.match(load)))
        return keys

    # Clock gates pair by the named registers behind them, in the order of their counts where
    # several gates have the same set; unnamed registers pair in the order of their counts.
    old_keys, new_keys = gate_keys(released, old_names), gate_keys(new, new_names)
    old_by_key = {}
    for name in old_names:
        if name in old_keys:
            old_by_key.setdefault(old_keys[name], []).append(name)
    mapping = {}
    for name in new_names:
        if name in new_keys:
            candidates = old_by_key.get(new_keys[name], [])
            if not candidates:
                fail(f"clock gate {name} gates registers that no released clock gate gates alone")
            mapping[name] = candidates.pop(0)
    old_registers = [name for name in old_names if name not in old_keys]
    new_registers = [name for name in new_names if name not in new_keys]
    mapping.update(zip(new_registers, old_registers))
    for new_name, old_name in mapping.items():
        if new[new_name][0] != released[old_name][0]:
            fail(f"{new_name} ({new[new_name][0]}) cannot take the name {old_name} ({released[old_name][0]})")

    # every clock gate with the same registers behind it, unnamed ones included, and every
    # register with the paired clock gate or the same net as its clock
    def gate_of(found, net):
        for name, (master, pins) in found.items():
            if master.startswith("ICG") and pins.get("GCLK") == net:
                return name
        return None

    old_loads, new_loads = clock_loads(released), clock_loads(new)
    for new_name, old_name in mapping.items():
        master, pins = new[new_name]
        if master.startswith("ICG"):
            behind_new = sorted(mapping.get(name, name) for name in new_loads.get(pins["GCLK"], []))
            behind_old = sorted(old_loads.get(released[old_name][1]["GCLK"], []))
            if behind_new != behind_old:
                fail(f"clock gate {new_name} gates other registers than {old_name} "
                     f"({len(behind_new)} against {len(behind_old)})")
        else:
            new_gate = gate_of(new, pins["CLK"])
            old_gate = gate_of(released, released[old_name][1]["CLK"])
            if (new_gate is None) != (old_gate is None) \
                    or (new_gate is not None and mapping.get(new_gate, new_gate) != old_gate) \
                    or (new_gate is None and pins["CLK"] != released[old_name][1]["CLK"]):
                fail(f"register {new_name} has another clock than {old_name}")

    taken = set(mapping.values())
    renames = dict(mapping)
    for name in new:
        if name in taken and name not in mapping:
            renames[name] = name.rstrip("_") + "_r"
            if renames[name] in new:
                fail(f"cannot rename {name}: {renames[name]} exists")

    def rename(match):
        name = match.group(3).strip()
        if name not in renames:
            return match.group(0)
        return f"{match.group(1)}{match.group(2)} {renames[name]} ("

    text = CELL.sub(rename, new_text)
    with open(out_path, "w") as out:
        out.write(text)
    print(f"synth_names: {len(mapping)} unnamed registers and clock gates take the released names "
          f"({sum(1 for a, b in mapping.items() if a != b)} changed), {len(renames) - len(mapping)} other cells renamed")


if __name__ == "__main__":
    main()
