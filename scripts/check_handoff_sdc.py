#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_handoff_sdc.py  Hand-off constraints against sign-off's timing
# ---------------------------------------------------------------------------
"""Reads the reports of handoff_timing.tcl, each a fresh OpenSTA session on
one level's hand-off netlist, SPEF, SDC and Liberty in one mode at one
corner, and holds them to the figures of sign-off's report of that level.

Setup is compared at the slow corner (sign-off's SS) and hold at the fast
corner (sign-off's FF), each mode apart. A report fails where it is missing,
cut short or holds a line that is not understood, where an input port has no
input delay, an endpoint is unconstrained, a driver with loads has no
parasitics or only some, or where its worst slack differs from sign-off's by
more than the tolerance. Exit status 1 on any fault, 2 on bad arguments.
"""

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}
COMPARED = {"slow": "setup", "fast": "hold"}
REPORT_NAME = re.compile(r"^(rast_tile|rast_top)_(func|shift)_(slow|fast)\.rpt$")


class ReportError(Exception):
    pass


# ===========================================================================
# Reports
# ===========================================================================

def parse_report(text):
    """Fields of one report; ReportError where a part is missing or malformed"""
    lines = text.splitlines()
    if not lines or not lines[0].startswith("handoff_timing "):
        raise ReportError("no hand-off timing report")
    if lines[-1].strip() != "complete":
        raise ReportError("report ends early (the session stopped before its last section)")
    report = {"design": lines[0].split()[1], "liberty": [], "references": {}, "port_slack": {}, "paths": {}}
    index = 1
    while index < len(lines) - 1:
        line = lines[index]
        index += 1
        fields = line.split()
        if not fields:
            continue
        key, values = fields[0], fields[1:]
        if key == "begin" and values[:1] == ["paths"]:
            title = " ".join(values[1:])
            body = []
            while index < len(lines) and lines[index].split()[:2] != ["end", "paths"]:
                body.append(lines[index])
                index += 1
            if index >= len(lines) or lines[index].split()[2:] != [title]:
                raise ReportError(f"paths '{title}' have no end")
            index += 1
            report["paths"][title] = "\n".join(body)
        elif key in ("mode", "corner", "netlist", "spef", "sdc"):
            if len(values) != 1:
                raise ReportError(f"unparsed line: {line[:80]}")
            report[key] = values[0]
        elif key == "liberty":
            report["liberty"].extend(values)
        elif key in ("no_input_delay", "unconstrained", "unannotated_drivers"):
            if not values or not values[0].isdigit():
                raise ReportError(f"unparsed line: {line[:80]}")
            report[key] = int(values[0])
            report[key + "_names"] = values[1:]
        elif key in ("dangling_drivers", "partial_drivers", "ports"):
            if len(values) != 1 or not values[0].isdigit():
                raise ReportError(f"unparsed line: {line[:80]}")
            report[key] = int(values[0])
        elif key == "reference":
            if len(values) != 2 or not values[1].isdigit():
                raise ReportError(f"unparsed line: {line[:80]}")
            report["references"][values[0]] = int(values[1])
        elif key in ("worst_setup_ps", "worst_hold_ps"):
            try:
                report[key] = float(values[0])
            except (IndexError, ValueError):
                raise ReportError(f"unparsed line: {line[:80]}") from None
            if len(values) != 1:
                raise ReportError(f"unparsed line: {line[:80]}")
        elif key in ("port_setup", "port_hold"):
            if len(values) != 3 or values[0] not in ("input", "output"):
                raise ReportError(f"unparsed line: {line[:80]}")
            try:
                report["port_slack"][(key[5:], values[0], values[1])] = float(values[2])
            except ValueError:
                raise ReportError(f"unparsed line: {line[:80]}") from None
        else:
            raise ReportError(f"unparsed line: {line[:80]}")
    for key in ("mode", "corner", "sdc", "no_input_delay", "unconstrained", "unannotated_drivers",
                "dangling_drivers", "partial_drivers", "ports", "worst_setup_ps", "worst_hold_ps"):
        if key not in report:
            raise ReportError(f"no {key} line")
    for title in ("setup", "hold"):
        if title not in report["paths"]:
            raise ReportError(f"no {title} paths")
    if not report["liberty"]:
        raise ReportError("no Liberty file named")
    return report


def signoff_figure(figures, level, word, mode, corner):
    """Sign-off's worst slack in ps, or None where its report lacks it"""
    name = f"{word}_slack_{mode}_{CORNERS[corner]}_ns"
    entry = figures.get(level, {}).get(name)
    if entry is None:
        return None, name
    value = entry["value"] if isinstance(entry, dict) else entry
    if value is None:
        return None, name
    return float(value) * 1000.0, name


# ===========================================================================
# Verdict
# ===========================================================================

def judge(paths, signoff, tolerance):
    faults = []
    rows = []
    figures = {}
    for level, path in signoff.items():
        try:
            data = json.loads(Path(path).read_text())
            figures[level] = data["figures"]
        except (OSError, ValueError, KeyError) as error:
            faults.append(f"{level}: sign-off report {path} can't be read ({error})")
    for path in paths:
        name = Path(path).name
        match = REPORT_NAME.match(name)
        if not match:
            faults.append(f"{name}: not a report name of this check")
            continue
        level, mode, corner = match.groups()
        try:
            report = parse_report(Path(path).read_text())
        except OSError as error:
            faults.append(f"{name}: can't be read ({error})")
            continue
        except ReportError as error:
            faults.append(f"{name}: {error}")
            continue
        if report["design"] != level or report["mode"] != mode or report["corner"] != corner:
            faults.append(f"{name}: holds {report['design']} {report['mode']} {report['corner']}")
            continue
        if report["no_input_delay"]:
            faults.append(f"{name}: {report['no_input_delay']} input ports have no input delay, for example "
                          + " ".join(report["no_input_delay_names"][:3]))
        if report["unconstrained"]:
            faults.append(f"{name}: {report['unconstrained']} endpoints are unconstrained, for example "
                          + " ".join(report["unconstrained_names"][:3]))
        if report["unannotated_drivers"] or report["partial_drivers"]:
            faults.append(f"{name}: {report['unannotated_drivers']} drivers with loads lack parasitics and "
                          f"{report['partial_drivers']} have them in part")
        if not report["references"]:
            faults.append(f"{name}: no port delay names a reference register")
        word = COMPARED[corner]
        handoff = report[f"worst_{word}_ps"]
        reference, figure = signoff_figure(figures, level, word, mode, corner)
        if level not in figures:
            continue
        if reference is None:
            faults.append(f"{name}: sign-off's report has no {figure}")
            continue
        difference = handoff - reference
        status = "ok" if abs(difference) <= tolerance else "FAULT"
        if status != "ok":
            faults.append(f"{name}: {word} {handoff:.3f} ps against sign-off's {reference:.3f} ps "
                          f"({difference:+.3f} ps, more than {tolerance} ps)")
        ports = [slack for (side, _, _), slack in report["port_slack"].items() if side == word]
        rows.append((level, mode, corner, word, handoff, reference, difference,
                     min(ports) if ports else None, len(report["references"]), report["dangling_drivers"], status))
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="reports LEVEL_MODE_CORNER.rpt of handoff_timing.tcl")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT",
                        help="sign-off's report.json of a level, e.g. rast_top=build/signoff/rast_top/report.json")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference in ps")
    args = parser.parse_args()
    signoff = {}
    for item in args.signoff:
        level, _, path = item.partition("=")
        if not path:
            parser.error(f"--signoff {item}: expected LEVEL=REPORT")
        signoff[level] = path
    rows, faults = judge(args.reports, signoff, args.tolerance)
    levels = {Path(path).name.split("_func")[0].split("_shift")[0] for path in args.reports}
    for level in sorted(levels - set(signoff)):
        faults.append(f"{level}: no sign-off report given")

    print(f"{'level':<10} {'mode':<6} {'corner':<6} {'check':<6} {'hand-off ps':>12} {'sign-off ps':>12} "
          f"{'difference':>10} {'worst port':>11} {'refs':>4} {'dangling':>8}  verdict")
    for level, mode, corner, word, handoff, reference, difference, port, refs, dangling, status in rows:
        port_text = "-" if port is None else f"{port:.3f}"
        print(f"{level:<10} {mode:<6} {corner:<6} {word:<6} {handoff:>12.3f} {reference:>12.3f} "
              f"{difference:>+10.3f} {port_text:>11} {refs:>4} {dangling:>8}  {status}")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"handoff-timing: FAIL ({len(faults)} faults)")
        return 1
    print(f"handoff-timing: PASS ({len(rows)} sessions agree with sign-off within {args.tolerance} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
