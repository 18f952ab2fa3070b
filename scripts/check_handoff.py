#!/usr/bin/env python3
"""Hand-off folders of the levels against their manifests.

Run as: python3 scripts/check_handoff.py HANDOFF_DIR LEVEL [LEVEL ...]
"""

import hashlib
import os
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
COLUMNS = ["file", "bytes", "sha256", "run", "commit", "source"]
MANIFEST = "MANIFEST.tsv"

# GDS HEADER and ENDLIB records; the file may be padded with zeros after ENDLIB
GDS_HEADER = b"\x00\x06\x00\x02"
GDS_END = b"\x00\x04\x04\x00"


def views(level):
    names = [f"{level}.odb", f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    names += [f"{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    if level == "tenby_wsb":
        names.append(f"{level}_pe_pins.csv")
    return names


def head_and_tail(path, size=4096):
    with open(path, "rb") as view:
        head = view.read(size)
        view.seek(max(0, os.path.getsize(path) - size))
        tail = view.read()
    return head, tail


def text_of(path):
    with open(path, encoding="latin-1") as view:
        return view.read()


def form_fault(level, path):
    """What is wrong with the file's form, or None. Catches a view cut short at its source."""
    name = os.path.basename(path)
    head, tail = head_and_tail(path)
    text_head = head.decode("latin-1")
    text_tail = tail.decode("latin-1").rstrip()
    if name.endswith(".gds"):
        if not head.startswith(GDS_HEADER) or not tail.rstrip(b"\x00").endswith(GDS_END.rstrip(b"\x00")):
            return "no GDS header or ENDLIB record"
    elif name.endswith(".lef"):
        if f"MACRO {level}" not in text_of(path) or not text_tail.endswith("END LIBRARY"):
            return f"no MACRO {level} or no END LIBRARY"
    elif name.endswith(".lib"):
        if not text_head.lstrip().startswith("library") or not text_tail.endswith("}"):
            return "no library group or unclosed"
    elif name.endswith(".spef"):
        if not text_head.startswith("*SPEF") or f'*DESIGN "{level}"' not in text_head:
            return f"no *SPEF header for {level}"
    elif name.endswith(".v"):
        if f"module {level} (" not in text_of(path) or not text_tail.endswith("endmodule"):
            return f"no module {level} or no endmodule"
    elif name.endswith(".sdc"):
        if "create_clock" not in text_of(path):
            return "no create_clock"
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_level(root, level):
    folder = os.path.join(root, level)
    manifest = os.path.join(folder, MANIFEST)
    if not os.path.isfile(manifest):
        return [f"cannot run: {manifest} missing"]
    faults = []

    with open(manifest) as table:
        rows = [line.rstrip("\n").split("\t") for line in table if line.strip()]
    if not rows or rows[0] != COLUMNS:
        return [f"{manifest}: columns are not {' '.join(COLUMNS)}"]
    listed = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS) or not row[1].isdigit() or len(row[2]) != 64:
            faults.append(f"{manifest} line {number} is malformed")
            continue
        entry = dict(zip(COLUMNS, row))
        if entry["file"] in listed:
            faults.append(f"{manifest} lists {entry['file']} twice")
        listed[entry["file"]] = entry
    for column in ("run", "commit"):
        values = {entry[column] for entry in listed.values()}
        if len(values) != 1 or "" in values:
            faults.append(f"{manifest}: the {column} column holds {sorted(values)}, one name expected")

    for name in views(level):
        if name not in listed:
            faults.append(f"{level}: {name} is not in the manifest")
    for name in sorted(set(os.listdir(folder)) - set(listed) - {MANIFEST}):
        faults.append(f"{level}: {name} is in the folder but not in the manifest")

    for name, entry in sorted(listed.items()):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            faults.append(f"{level}: {name} missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            faults.append(f"{level}: {name} is empty")
            continue
        if size != int(entry["bytes"]):
            faults.append(f"{level}: {name} has {size} bytes, the manifest says {entry['bytes']}")
            continue
        if sha256(path) != entry["sha256"]:
            faults.append(f"{level}: {name} has another checksum than the manifest's")
            continue
        fault = form_fault(level, path)
        if fault:
            faults.append(f"{level}: {name}: {fault}")

    if not faults:
        run = next(iter(listed.values()))["run"]
        commit = next(iter(listed.values()))["commit"]
        print(f"ok   {level}: {len(listed)} files match the manifest (run {run}, commit {commit})")
    return faults


def main():
    if len(sys.argv) < 3:
        print("cannot run: usage check_handoff.py HANDOFF_DIR LEVEL [LEVEL ...]")
        return 1
    root, levels = sys.argv[1], sys.argv[2:]
    faults = []
    for level in levels:
        faults += check_level(root, level)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"hand-off: {'FAIL' if faults else 'PASS'} ({len(faults)} faults in {len(levels)} levels)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
