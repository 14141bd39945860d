#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_flat_timing.py  Verdict on the flat timing reports of the top
# ---------------------------------------------------------------------------
"""Reads the reports of flat_timing.tcl, one for each mode and corner, and
prints slack with the worst paths overall and those that touch a tile.

Exit status 1 on negative slack, a missing or incomplete report, parasitics
that do not annotate, or a report written for development (unless
--development accepts it, and then the figures are no sign-off figures).
"""

import argparse
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
SCOPES = ("all", "tile_start", "tile_end", "crossing")
SLACK_FIELDS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")
DRIVER_KINDS = ("unannotated", "partial", "dangling", "constant")

# Slack of the path lists against the corner's worst slack, in ps
AGREEMENT_PS = 0.05


class ReportError(Exception):
    pass


# ===========================================================================
# Report
# ===========================================================================

PATH_LINE = re.compile(r"^(\S+) \([^()]*\)\s+(\S+) \([^()]*\)\s+(-?\d+\.\d+)$")
HEADER = ["Startpoint", "Endpoint", "Slack"]


def path_entries(lines, title):
    """Paths of one summary list; every line must be understood"""
    paths = []
    for line in lines:
        text = line.strip()
        if not text or text == "No paths found." or set(text) == {"-"} or text.split() == HEADER:
            continue
        match = PATH_LINE.match(text)
        if not match:
            raise ReportError(f"paths '{title}': unparsed line: {text[:80]}")
        paths.append({"start": match.group(1), "end": match.group(2), "slack_ps": float(match.group(3))})
    return paths


def parse_report(text):
    """Fields of one report; ReportError where a part is missing or malformed"""
    report = {"annotation": {}, "slack": {}, "paths": {}, "tile_cells": {}, "examples": []}
    lines = text.splitlines()
    if not lines or lines[0].strip() != "flat_timing rast_top":
        raise ReportError("no flat timing report")
    if lines[-1].strip() != "complete":
        raise ReportError("report ends early (the run stopped before its last section)")

    index = 1
    while index < len(lines) - 1:
        line = lines[index]
        index += 1
        fields = line.split()
        if not fields:
            continue
        key, values = fields[0], fields[1:]
        if key == "begin":
            title = " ".join(values)
            body = []
            while index < len(lines) and lines[index].split()[:1] != ["end"]:
                body.append(lines[index])
                index += 1
            if index >= len(lines) or " ".join(lines[index].split()[1:]) != title:
                raise ReportError(f"paths '{title}' have no end")
            index += 1
            report["paths"][title] = path_entries(body, title)
        elif key in ("mode", "purpose", "top_netlist", "top_spef", "tile_netlist", "tile_spef", "sdc"):
            report[key] = " ".join(values)
        elif key == "corners":
            report["corners"] = values
        elif key == "tiles":
            report["tiles"] = values[1:]
            if not values or not values[0].isdigit() or int(values[0]) != len(report["tiles"]):
                raise ReportError(f"malformed tile list: {line}")
        elif key == "tile_cells":
            report["tile_cells"][values[0]] = int(values[1])
        elif key == "reference":
            if len(values) < 2 or not values[1].replace(".", "", 1).isdigit():
                raise ReportError(f"malformed reference line: {line}")
            report["reference"] = values[0]
        elif key in ("top_cells", "tile_ends", "tile_pins"):
            report[key] = int(values[0])
        elif key in ("session_s", "peak_mb"):
            report[key] = float(values[0])
        elif key == "example":
            report["examples"].append(" ".join(values))
        elif key == "annotation":
            counts = dict(zip(values[1::2], values[2::2]))
            try:
                report["annotation"][values[0]] = {kind: int(counts[kind]) for kind in DRIVER_KINDS}
            except (KeyError, ValueError):
                raise ReportError(f"malformed annotation line: {line}")
        elif key == "slack":
            pairs = dict(zip(values[1::2], values[2::2]))
            try:
                report["slack"][values[0]] = {field: float(pairs[field]) for field in SLACK_FIELDS}
            except (KeyError, ValueError, IndexError):
                raise ReportError(f"malformed slack line: {line}")
        else:
            raise ReportError(f"unknown line: {line[:80]}")

    for key in ("mode", "purpose", "top_spef", "tile_spef", "corners", "tiles", "reference"):
        if key not in report:
            raise ReportError(f"no '{key}' line")
    for corner in report["corners"]:
        if corner not in report["slack"]:
            raise ReportError(f"no slack line for corner {corner}")
        for check in CHECKS:
            for scope in SCOPES:
                if f"{check} {corner} {scope}" not in report["paths"]:
                    raise ReportError(f"no paths '{check} {corner} {scope}'")
    for owner in ["top"] + report["tiles"]:
        if owner not in report["annotation"]:
            raise ReportError(f"no annotation line for {owner}")
    return report


# ===========================================================================
# Judgement
# ===========================================================================

def owner(name, tiles):
    head = name.split("/")[0]
    return head if head in tiles else "top"


def path_kind(path, tiles):
    start, end = owner(path["start"], tiles), owner(path["end"], tiles)
    if start == "top" and end == "top":
        return "top"
    if start == end:
        return f"inside {start}"
    return f"{start} to {end}"


def judge(report, expected_tiles, development):
    """Faults of one report, as sentences"""
    faults = []
    mode = f"{report['mode']} {' '.join(report['corners'])}"
    if report["purpose"] != "signoff" and not development:
        faults.append(f"{mode}: written for development (top parasitics {report['top_spef']}), no sign-off figure")
    if report["top_spef"] == "none" and report["purpose"] == "signoff":
        faults.append(f"{mode}: sign-off run without top parasitics")
    if len(report["tiles"]) != expected_tiles:
        faults.append(f"{mode}: {len(report['tiles'])} tile instances linked, expected {expected_tiles}")
    for tile in report["tiles"]:
        if report["tile_cells"].get(tile, 0) == 0:
            faults.append(f"{mode}: {tile} has no cells (not linked to the tile netlist)")

    # Without top parasitics the tile port nets are partial by nature
    top_parasitics = report["top_spef"] != "none"
    for name, counts in report["annotation"].items():
        if counts["unannotated"] and (name != "top" or top_parasitics):
            faults.append(f"{mode}: {counts['unannotated']} drivers of {name} have no parasitics")
        if counts["partial"] and top_parasitics:
            faults.append(f"{mode}: {counts['partial']} drivers of {name} are annotated only in part")

    mode = report["mode"]
    for corner, slack in report["slack"].items():
        for check in CHECKS:
            wns = slack[f"{check}_wns_ps"]
            if wns < 0:
                faults.append(f"{mode} {corner}: {check} WNS {wns:.2f} ps, TNS {slack[check + '_tns_ps']:.2f} ps")
            paths = report["paths"][f"{check} {corner} all"]
            if not paths:
                faults.append(f"{mode} {corner}: no {check} paths reported")
            elif abs(min(path["slack_ps"] for path in paths) - wns) > AGREEMENT_PS:
                faults.append(f"{mode} {corner}: worst {check} path does not match the {check} WNS")
            for scope in SCOPES[1:]:
                for path in report["paths"][f"{check} {corner} {scope}"]:
                    if path["slack_ps"] < wns - AGREEMENT_PS:
                        faults.append(f"{mode} {corner}: a tile {check} path lies below the {check} WNS")
                        break
    return faults


# ===========================================================================
# Summary
# ===========================================================================

def worst(report, check, corner, scopes):
    paths = [path for scope in scopes for path in report["paths"][f"{check} {corner} {scope}"]]
    return min(paths, key=lambda path: path["slack_ps"]) if paths else None


def print_summary(reports, count):
    print(f"{'mode':<6} {'corner':<6} {'setup WNS ps':>12} {'setup TNS ps':>13} {'hold WNS ps':>12} "
          f"{'hold TNS ps':>12} {'tile setup ps':>14} {'tile hold ps':>13} {'session s':>10} {'peak MB':>8}")
    for report in reports:
        for corner in report["corners"]:
            slack = report["slack"][corner]
            tile = [worst(report, check, corner, SCOPES[1:]) for check in CHECKS]
            tile_text = [f"{path['slack_ps']:.2f}" if path else "none" for path in tile]
            session = f"{report['session_s']:.1f}" if "session_s" in report else "-"
            peak = f"{report['peak_mb']:.0f}" if "peak_mb" in report else "-"
            print(f"{report['mode']:<6} {corner:<6} {slack['setup_wns_ps']:12.2f} {slack['setup_tns_ps']:13.2f} "
                  f"{slack['hold_wns_ps']:12.2f} {slack['hold_tns_ps']:12.2f} {tile_text[0]:>14} {tile_text[1]:>13} "
                  f"{session:>10} {peak:>8}")

    print()
    print(f"{'drivers':<8} {'mode':<6} {'corners':<10} {'unannotated':>11} {'partial':>8} {'dangling':>9} "
          f"{'constant':>9}")
    for report in reports:
        for group in ("top", "tiles"):
            names = ["top"] if group == "top" else report["tiles"]
            totals = [sum(report["annotation"][name][kind] for name in names) for kind in DRIVER_KINDS]
            print(f"{group:<8} {report['mode']:<6} {' '.join(report['corners']):<10} {totals[0]:11d} {totals[1]:8d} "
                  f"{totals[2]:9d} {totals[3]:9d}")

    print()
    print("port reference (the top's own registers)")
    for report in reports:
        print(f"  {report['mode']:<6} {' '.join(report['corners']):<10} {report['reference']}")

    for report in reports:
        if report["examples"]:
            print()
            print(f"{report['mode']} {' '.join(report['corners'])}: examples of drivers without full parasitics")
            for example in report["examples"][:10]:
                print(f"  {example}")

    for report in reports:
        tiles = report["tiles"]
        for corner in report["corners"]:
            for check in CHECKS:
                print()
                print(f"{report['mode']} {corner} {check}: worst paths")
                for path in report["paths"][f"{check} {corner} all"][:count]:
                    print(f"  {path['slack_ps']:9.2f}  {path['start']} -> {path['end']}  ({path_kind(path, tiles)})")
                print(f"{report['mode']} {corner} {check}: worst paths that start or end in a tile")
                paths = report["paths"][f"{check} {corner} tile_start"] + report["paths"][f"{check} {corner} tile_end"]
                unique = {(path["start"], path["end"]): path for path in paths}
                for path in sorted(unique.values(), key=lambda path: path["slack_ps"])[:count]:
                    print(f"  {path['slack_ps']:9.2f}  {path['start']} -> {path['end']}  ({path_kind(path, tiles)})")
                print(f"{report['mode']} {corner} {check}: worst paths across a tile boundary")
                for path in report["paths"][f"{check} {corner} crossing"][:count]:
                    print(f"  {path['slack_ps']:9.2f}  {path['start']} -> {path['end']}  ({path_kind(path, tiles)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reports", nargs="+", type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--tiles", type=int, default=16)
    parser.add_argument("--paths", type=int, default=5, help="paths listed in each group")
    parser.add_argument("--development", action="store_true",
                        help="accept reports of a top without parasitics, as no sign-off figure")
    arguments = parser.parse_args()

    faults = []
    reports = []
    for path in arguments.reports:
        try:
            reports.append(parse_report(path.read_text()))
        except OSError as error:
            faults.append(f"{path}: cannot be read ({error.strerror})")
        except ReportError as error:
            faults.append(f"{path}: {error}")

    # A mode may come in several reports, one a corner
    found = {}
    for report in reports:
        for corner in report["corners"]:
            key = (report["mode"], corner)
            if key in found:
                faults.append(f"{report['mode']} {corner}: reported twice")
            found[key] = report
    for mode in arguments.modes:
        for corner in arguments.corners:
            if (mode, corner) not in found:
                faults.append(f"{mode} {corner}: no report")
    for report in reports:
        faults += judge(report, arguments.tiles, arguments.development)
        unknown = set(report["corners"]) - set(arguments.corners)
        if unknown:
            faults.append(f"{report['mode']}: unexpected corners {' '.join(sorted(unknown))}")

    if reports:
        print_summary(reports, arguments.paths)
        print()
    development = any(report["purpose"] != "signoff" for report in reports)
    for fault in faults:
        print(f"FAULT {fault}")
    verdict = "FAIL" if faults else "PASS"
    if development:
        verdict += " (development run, no sign-off figure)"
    print(f"check_flat_timing: {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
