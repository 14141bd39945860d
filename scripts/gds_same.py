#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_same.py  Are two GDS files the same layout but for their dates?
# ---------------------------------------------------------------------------
"""Reads two GDSII streams record by record and compares them, leaving out
only the dates that BGNLIB and BGNSTR carry (the time each stream was
written). Every other record, shapes, cell names, instances, layers,
properties and units, must be equal byte for byte, in the same order.

Used to show that the DRC draws made on one build hold for another build of
the same commit, whose GDS files were written at another time.

Exit status 0 when the two are the same but for dates, 1 when they differ,
2 on a file that can't be read as GDSII (a record shorter than its header,
a stream that ends inside a record, or no ENDLIB record at the end).
"""

import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def digest(path):
    """Hash of the stream without the dates, with its record and cell counts."""
    with open(path, "rb") as handle:
        data = handle.read()
    sha = hashlib.sha256()
    records = 0
    cells = 0
    last = None
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: stream ends inside a record header at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset} does not fit")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            sha.update(record[:4])
            cells += kind == BGNSTR
        else:
            sha.update(record)
        records += 1
        last = kind
        offset += length
        if kind == ENDLIB:
            break
    if last != ENDLIB:
        raise ValueError(f"{path}: no ENDLIB record at the end")
    return sha.hexdigest(), records, cells


def main():
    if len(sys.argv) != 3:
        print("usage: gds_same.py A.gds B.gds", file=sys.stderr)
        return 2
    results = []
    for path in sys.argv[1:]:
        try:
            results.append(digest(path))
        except (OSError, ValueError) as error:
            print(f"gds_same: FAULT {error}")
            return 2
        sha, records, cells = results[-1]
        print(f"{path}: {records} records, {cells} cells, sha256 without dates {sha}")
    if results[0] == results[1]:
        print("gds_same: SAME but for the dates")
        return 0
    print("gds_same: DIFFERENT")
    return 1


if __name__ == "__main__":
    sys.exit(main())
