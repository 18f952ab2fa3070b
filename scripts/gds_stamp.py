#!/usr/bin/env python3
"""Give every date in a GDS file one fixed value, in place.

KLayout writes the time of writing into the library header (BGNLIB) and into each structure
header (BGNSTR), so a stage that writes the same layout again gives new bytes. Each of those
records holds two dates (modified, accessed) of six 16-bit numbers; here both become
2000-01-01 00:00:00. The file is walked record by record, and anything that is not a whole
record, or a header of another length than the format gives, stops the script with an error.

Usage: gds_stamp.py FILE [FILE ...]
"""
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
FIXED = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def stamp(path):
    with open(path, "r+b") as handle:
        data = bytearray(handle.read())
    offset = 0
    headers = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"{path}: record of {length} bytes at byte {offset} runs past the file")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + len(FIXED):
                raise SystemExit(f"{path}: date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + length] = FIXED
            headers += 1
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise SystemExit(f"{path}: no end of library record")
    # What follows ENDLIB may only be padding.
    if any(data[offset:]):
        raise SystemExit(f"{path}: data after the end of library record")
    with open(path, "r+b") as handle:
        handle.write(data)
    print(f"gds_stamp: {path}: {headers} date records set to 2000-01-01")


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    for path in sys.argv[1:]:
        stamp(path)


if __name__ == "__main__":
    main()
