#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drc_draws.py  Windows, markers and time of sign-off's DRC draws
# ---------------------------------------------------------------------------
"""Reads the folders of sign-off runs of the drc check (the whole run's
folder, or one of 'signoff run ... --only drc --seed N --out FOLDER') and
lists for each draw its seed, the windows the deck ran on, the markers it
judged, the stock markers it set apart and the check's time, and then how
many distinct windows of the die the draws covered together.

Each window is known by the GDS that the draw cut for it (drc/windowN.gds):
the cut of one window holds the same shapes in every draw, so two drawn
windows are the same window when their shapes are the same, and the number
of distinct windows needs no place. A window cut from an empty part of the
die that holds nothing (in the notch of the L, for one) keeps only the
die boundary and one stray cell,
the same in every such window; these are counted apart as empty. With
--place, one file of each distinct window is placed on sign-off's grid of
10 um from the die's origin (the cell that most of its shapes touch), and
the cells that no draw holds are listed; a die with empty windows can't be
placed so.

With --windows FILE, each filled window of each draw is written as a row
(level, seed, window file, digest), so that windows drawn on another
machine or in another session can be counted later without their folders:
--known FILE reads such rows (of this level) and counts their windows as
covered before the draws given. The digest is made from KLayout's text of
each shape, so rows are comparable only between runs of one KLayout version,
which the file's header names and --known requires.

Run with a Python that has the klayout module. Exit status 1 on a draw whose
report is missing or not understood, whose check did not pass, whose window
files differ in number from the windows its report names, on two files of
one draw with the same shapes, on any judged marker, or on a --known file
that can't be read, has a row it does not understand or was written by
another KLayout version.
"""

import argparse
import hashlib
import json
import math
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

# A window cut from an empty part of the die (the notch, or over nothing)
# holds only the die boundary and one stray cell of under 100 shapes, the
# same in every such window, so empty windows can't be told apart
EMPTY_SHAPES = 100
# Sign-off's windows are 10 um squares from the die's origin, the last
# column and row cut by the die's edge
WINDOW_UM = 10.0
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class DrawError(Exception):
    pass


def window_print(path):
    """Number of shapes and a digest of the geometry of one window GDS"""
    layout = layout_of(path)
    top = layout.top_cell()
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            shapes.append(f"{info.layer}/{info.datatype} {shape}")
    shapes.sort()
    digest = hashlib.sha256("\n".join(shapes).encode()).hexdigest()
    return str(path), len(shapes), digest


def window_cell(path):
    """The 10 um grid cell (from the die's origin) that most shapes of one
    window GDS touch; every shape of the cut touches its own window"""
    layout = layout_of(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(round(die.right / WINDOW_UM, 6))
    rows = math.ceil(round(die.top / WINDOW_UM, 6))
    counts = {}
    edge = 0.001
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() >= die.width() / 2 or box.height() >= die.height() / 2:
                continue
            for column in range(max(0, int((box.left + edge) / WINDOW_UM)),
                                min(columns - 1, int((box.right - edge) / WINDOW_UM)) + 1):
                for row in range(max(0, int((box.bottom + edge) / WINDOW_UM)),
                                 min(rows - 1, int((box.top - edge) / WINDOW_UM)) + 1):
                    counts[(column, row)] = counts.get((column, row), 0) + 1
    ranked = sorted(counts.items(), key=lambda item: -item[1])
    if not ranked or (len(ranked) > 1 and ranked[1][1] == ranked[0][1]):
        return str(path), (columns, rows), None
    return str(path), (columns, rows), ranked[0][0]


def klayout_version():
    import klayout.db as db

    return db.__version__


def read_known(path, level):
    """Digests of the windows that earlier draws of this level covered, and their seeds"""
    digests = set()
    seeds = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise DrawError(f"{path}: can't be read ({error})") from None
    version = None
    for number, line in enumerate(lines, 1):
        if line.startswith("# klayout "):
            version = line[len("# klayout "):].strip()
            continue
        if line.startswith("#") or line == "level,seed,window,digest":
            continue
        fields = line.split(",")
        if len(fields) != 4 or not re.fullmatch(r"[0-9a-f]{64}", fields[3]):
            raise DrawError(f"{path}:{number}: row not understood: {line[:80]}")
        if fields[0] != level:
            continue
        digests.add(fields[3])
        if fields[1] not in seeds:
            seeds.append(fields[1])
    if version is None:
        raise DrawError(f"{path}: no '# klayout VERSION' line")
    if version != klayout_version():
        raise DrawError(f"{path}: written with KLayout {version}, this is {klayout_version()}")
    return digests, seeds


def layout_of(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    return layout


def read_draw(folder, workers):
    folder = Path(folder)
    report_path = folder / "report.json"
    try:
        report = json.loads(report_path.read_text())
        check = report["checks"]["drc"]
    except (OSError, ValueError, KeyError) as error:
        raise DrawError(f"{folder}: no drc check in {report_path} ({error})") from None
    notes = " ".join(check.get("notes", []))
    match = NOTE.search(notes)
    if not match:
        raise DrawError(f"{folder}: the drc notes name no windows: {notes[:120]}")
    drawn, total = int(match.group(1)), int(match.group(2))
    figures = check.get("figures", {})
    try:
        markers = figures["drc_violations"]["value"]
        stock = figures["drc_stock_markers"]["value"]
    except (KeyError, TypeError):
        raise DrawError(f"{folder}: the drc check has no marker figures") from None
    files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if len(files) != drawn:
        raise DrawError(f"{folder}: {len(files)} window files for {drawn} windows")
    with ProcessPoolExecutor(max_workers=workers) as pool:
        prints = list(pool.map(window_print, files, chunksize=8))
    return {
        "folder": str(folder), "status": check.get("status"), "seconds": check.get("seconds"),
        "drawn": drawn, "total": total, "markers": markers, "stock": stock, "prints": prints,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("draws", nargs="+", metavar="SEED=FOLDER",
                        help="a draw's seed (or 'default') and its sign-off folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--csv", help="append one row a draw to this file")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--windows", help="write each draw's filled windows and their digests to this file")
    parser.add_argument("--known", action="append", default=[],
                        help="a --windows file of earlier draws whose windows count as covered")
    parser.add_argument("--place", action="store_true",
                        help="also place one file of each distinct window on the 10 um grid and list the "
                             "grid cells that no draw holds (for a die without empty windows)")
    args = parser.parse_args()

    faults = []
    covered = set()
    first = {}
    rows = []
    total = None
    window_rows = []
    known_seeds = []
    for known in args.known:
        try:
            digests, seeds = read_known(known, args.level)
        except DrawError as error:
            faults.append(str(error))
            continue
        covered |= digests
        known_seeds += seeds
        print(f"{args.level}: {len(digests)} windows known from {known} (seeds {' '.join(seeds) or 'none'})")
    for item in args.draws:
        seed, _, folder = item.partition("=")
        if not folder:
            parser.error(f"{item}: expected SEED=FOLDER")
        empty = 0
        try:
            draw = read_draw(folder, args.workers)
        except DrawError as error:
            faults.append(str(error))
            continue
        if draw["status"] != "pass":
            faults.append(f"seed {seed}: the drc check ended {draw['status']}")
        if draw["markers"]:
            faults.append(f"seed {seed}: {draw['markers']} markers")
        seen = set()
        for path, count, digest in draw["prints"]:
            if count <= EMPTY_SHAPES:
                empty += 1
                continue
            if digest in seen:
                faults.append(f"seed {seed}: {path} repeats another window of the same draw")
            seen.add(digest)
            first.setdefault(digest, path)
            window_rows.append(f"{args.level},{seed},{Path(path).name},{digest}")
        new = len(seen - covered)
        covered |= seen
        rows.append((seed, draw["drawn"], draw["total"], len(seen), empty, new, len(covered), draw["markers"],
                     draw["stock"], draw["seconds"], draw["status"], folder))
        if total is not None and total != draw["total"]:
            faults.append(f"seed {seed}: the die has {draw['total']} windows, another draw {total}")
        total = draw["total"]

    print(f"{'seed':<8} {'windows':>7} {'filled':>6} {'empty':>5} {'new':>4} {'covered':>7} {'markers':>7} "
          f"{'stock':>7} {'seconds':>8}  status")
    for seed, drawn, total_row, placed, empty, new, so_far, markers, stock, seconds, status, _ in rows:
        print(f"{seed:<8} {drawn:>7} {placed:>6} {empty:>5} {new:>4} {so_far:>7} {markers:>7} {stock:>7} "
              f"{seconds:>8.1f}  {status}")
    if total:
        print(f"{args.level}: {len(covered)} distinct windows with shapes of their own, of the die's {total}, "
              f"drawn at least once by {len(rows)} draws"
              + (f" and {len(known_seeds)} known draws" if known_seeds else "")
              + f"; {sum(row[4] for row in rows)} drawn windows were empty")
    if args.place and first:
        with ProcessPoolExecutor(max_workers=args.workers) as pool:
            placed = list(pool.map(window_cell, sorted(first.values()), chunksize=4))
        cells = {}
        for path, (columns, rows_count), cell in placed:
            if cell is None:
                faults.append(f"{path} can't be placed on the grid")
                continue
            if cell in cells:
                faults.append(f"{path} and {cells[cell]} both place in grid cell {cell}")
            cells[cell] = path
        missing = [(column, row) for row in range(rows_count) for column in range(columns) if (column, row) not in cells]
        print(f"{args.level}: {len(cells)} distinct windows placed on the {columns} x {rows_count} grid; "
              f"never drawn: " + (", ".join(f"({column}, {row}) at x {column * WINDOW_UM:g} um, "
                                            f"y {row * WINDOW_UM:g} um" for column, row in missing) or "none"))
    if args.csv:
        if not Path(args.csv).exists() or Path(args.csv).stat().st_size == 0:
            Path(args.csv).write_text("# Generated by scripts/drc_draws.py (make drc-draws-summary)\n"
                                      "level,seed,windows,die_windows,filled,empty,new,covered,markers,"
                                      "stock_markers,seconds,status\n")
        with open(args.csv, "a") as out:
            for seed, drawn, total_row, placed, empty, new, so_far, markers, stock, seconds, status, folder in rows:
                out.write(f"{args.level},{seed},{drawn},{total_row},{placed},{empty},{new},{so_far},{markers},{stock},"
                          f"{seconds:.1f},{status}\n")
    if args.windows:
        with open(args.windows, "w") as out:
            out.write("# Generated by scripts/drc_draws.py --windows: one row a filled window of a draw\n"
                      f"# klayout {klayout_version()}\nlevel,seed,window,digest\n")
            out.write("".join(row + "\n" for row in window_rows))
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"drc-draws: FAIL ({len(faults)} faults)")
        return 1
    print("drc-draws: PASS (no judged marker in any draw)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
