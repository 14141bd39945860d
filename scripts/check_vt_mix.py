#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_vt_mix.py  SLVT share of the cells in a netlist
# ---------------------------------------------------------------------------
"""Counts the standard cells of a structural netlist by threshold flavour
and fails when SLVT cells exceed the given share. Tap, fill and decap cells
have no logic and are not counted."""

import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    cells = collections.Counter()
    instance = re.compile(r"^\s*(\w+)_ASAP7_75t_(SL|L|R)\s+\S+\s*\(", re.M)
    with open(path) as netlist:
        for match in instance.finditer(netlist.read()):
            if not match.group(1).startswith(PHYSICAL):
                cells[FLAVOURS[match.group(2)]] += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    args = parser.parse_args()

    cells = count(args.netlist)
    total = sum(cells.values())
    if total == 0:
        sys.exit(f"check_vt_mix: no ASAP7 cells in {args.netlist}")
    share = 100.0 * cells["SLVT"] / total
    print(f"cells {total}  LVT {cells['LVT']}  SLVT {cells['SLVT']}  RVT {cells['RVT']}  SLVT share {share:.1f}%")
    if share > args.max_slvt_pct:
        print(f"check_vt_mix: FAIL, SLVT share {share:.1f}% over {args.max_slvt_pct:.1f}%")
        return 1
    print("check_vt_mix: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
