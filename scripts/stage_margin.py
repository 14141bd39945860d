#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stage_margin.py  Table of slack by stage, unit and port group
# ---------------------------------------------------------------------------

import argparse
import re
import textwrap
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
COLUMNS = (("func", "slow"), ("shift", "slow"), ("func", "fast"), ("shift", "fast"))
TITLES = {"top": "rast_top", "tile": "rast_tile"}

# The worst group must agree with the design's worst slack to this, in ps
AGREEMENT_PS = 0.05

HEADER = re.compile(r"^(mode|corner|check|odb|spef|sdc)\s+(\S+)$")
CLOCK = re.compile(r"^clock\s+(\S+)\s+(-?\d+(?:\.\d+)?)$")
LATENCY = re.compile(r"^latency\s+(\S+)\s+(registers|macros)\s+count\s+(\d+)\s+early_ps\s+(-?\d+\.\d+)\s+"
                     r"mean_ps\s+(-?\d+\.\d+)\s+late_ps\s+(-?\d+\.\d+)$")
GROUP = re.compile(r"^group\s+(\S+)\s+endpoints\s+(\d+)\s+failing\s+(\d+)\s+worst_ps\s+(-?\d+\.\d+)\s+at\s+(\S+)$")


class ReportError(Exception):
    pass


def parse_report(path, mode, corner):
    """Fields and groups of one session's report; every line must be understood"""
    if not path.is_file():
        raise ReportError(f"{path.name}: missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("stage_margin "):
        raise ReportError(f"{path.name}: no stage margin report")
    if lines[-1].strip() != "complete":
        raise ReportError(f"{path.name}: ends early (the session stopped before its last line)")
    report = {"design": lines[0].split()[1], "clocks": {}, "groups": {}, "latency": {}}
    for line in lines[1:-1]:
        text = line.strip()
        if match := HEADER.match(text):
            report[match.group(1)] = match.group(2)
        elif match := CLOCK.match(text):
            report["clocks"][match.group(1)] = float(match.group(2))
        elif match := GROUP.match(text):
            report["groups"][match.group(1).replace(":", " ")] = {
                "endpoints": int(match.group(2)), "failing": int(match.group(3)),
                "slack": float(match.group(4)), "pin": match.group(5)}
        elif match := LATENCY.match(text):
            report["latency"][(match.group(1), match.group(2))] = {
                "sinks": int(match.group(3)), "early": float(match.group(4)), "mean": float(match.group(5)),
                "late": float(match.group(6))}
        elif match := re.match(r"^(worst|grouped)\s+(-?\d+\.\d+)$", text):
            report[match.group(1)] = float(match.group(2))
        elif match := re.match(r"^unannotated_drivers\s+(\d+)$", text):
            report["unannotated"] = int(match.group(1))
        else:
            raise ReportError(f"{path.name}: unparsed line: {text[:80]}")
    for field in ("mode", "corner", "worst", "grouped"):
        if field not in report:
            raise ReportError(f"{path.name}: no '{field}' line")
    if report["mode"] != mode or report["corner"] != corner:
        raise ReportError(f"{path.name}: holds mode {report['mode']} at {report['corner']}")
    if not report["groups"]:
        raise ReportError(f"{path.name}: no endpoint group")
    if abs(report["worst"] - report["grouped"]) > AGREEMENT_PS:
        raise ReportError(f"{path.name}: worst slack {report['worst']:.2f} ps lies in no group "
                          f"(worst group {report['grouped']:.2f} ps)")
    return report


# ===========================================================================
# Table
# ===========================================================================

def group_order(name):
    kind, _, rest = name.partition(" ")
    rank = {"stage": 0, "clock": 1, "ungated": 2, "unit": 3, "macro": 4, "input": 5, "output": 6}.get(kind, 7)
    return (rank, rest)


def label(name):
    kind, _, rest = name.partition(" ")
    if kind == "stage":
        return f"stage {int(rest)}"
    if kind == "unit":
        return f"``{rest}``" if rest != "(top)" else "top-level cells"
    if kind == "macro":
        return f"``{rest}`` pins"
    if kind in ("input", "output"):
        return f"{rest} {kind}s"
    return name


def level_table(reports, period, grades):
    groups = sorted({name for report in reports.values() for name in report["groups"]}, key=group_order)
    rows = []
    for name in groups:
        cells = []
        for column in COLUMNS:
            entry = reports[column]["groups"].get(name)
            cells.append(f"{entry['slack']:.1f}" if entry else "-")
        setup = reports[("func", "slow")]["groups"].get(name)
        limit = ""
        if setup:
            failed = [grade for grade in grades if setup["slack"] < period - 1e6 / (grade * 1000.0)]
            limit = f"{min(failed):.1f} GHz" if failed else ""
        endpoints = max(report["groups"].get(name, {"endpoints": 0})["endpoints"] for report in reports.values())
        rows.append([label(name), str(endpoints)] + cells + [limit or "-"])
    return rows


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_document(path, levels, grades):
    header = ["Endpoints", "Count", "Setup SS func", "Setup SS shift", "Hold FF func", "Hold FF shift", "Fails at"]
    lines = [
        ".. Written by scripts/stage_margin.py from flow/scripts/stage_margin.tcl (make stage-margin).",
        "",
        "=======================================",
        "Denmarkstrait-RAST margin per stage",
        "=======================================",
        "",
        ".. sectnum::",
        "",
    ]
    for level, (reports, run) in levels.items():
        title = f"{TITLES.get(level, level)} (run {run})"
        lines += [title, "=" * len(title), ""]
        period = reports[("func", "slow")]["clocks"].get("clk", 1000.0)
        text = (f"The following table gives the worst slack in ps of the paths that end in each group, read from "
                f"``{reports[('func', 'slow')]['odb']}`` with ``{reports[('func', 'slow')]['spef']}``, one mode and "
                f"corner a session. An input group's slack is that of its worst path into a register, and an output "
                f"group's that of its worst path from one. The last column gives the lowest of the speed grades "
                f"{', '.join(f'{grade:.1f}' for grade in grades)} GHz at which the functional setup slack at SS "
                f"would be negative, with every budget and uncertainty held in ps.")
        lines += textwrap.wrap(text, 78, break_long_words=False, break_on_hyphens=False) + [""]
        lines += rst_table(header, level_table(reports, period, grades))
        lines.append("")
        latency = []
        slow, fast = reports[("func", "slow")]["latency"], reports[("func", "fast")]["latency"]
        for key in sorted(slow, key=lambda key: (key[0], key[1] != "registers")):
            if key not in fast:
                continue
            clock, kind = key
            latency.append([f"``{clock}``", "registers" if kind == "registers" else "block clock pins",
                            str(slow[key]["sinks"])]
                           + [f"{table[key][field]:.1f}" for table in (slow, fast) for field in ("early", "mean", "late")])
        if latency:
            text = ("The following table gives the insertion delay in ps of each clock from its port to the clock "
                    "pins of the registers and of the hardened blocks, rising edge, in mode func. Early and late "
                    "include the 5% derates, and the mean is taken midway between them.")
            lines += textwrap.wrap(text, 78, break_long_words=False, break_on_hyphens=False) + [""]
            lines += rst_table(["Clock", "Sinks", "Count", "SS early", "SS mean", "SS late", "FF early", "FF mean",
                                "FF late"], latency)
            lines.append("")
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Table of the stage margin reports")
    parser.add_argument("--reports", required=True, help="folder of LEVEL_MODE_CORNER.rpt")
    parser.add_argument("--levels", nargs="+", default=["top", "tile"])
    parser.add_argument("--top-run", default="")
    parser.add_argument("--tile-run", default="")
    parser.add_argument("--grades", nargs="+", type=float, default=[1.0, 1.1, 1.2])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    runs = {"top": args.top_run, "tile": args.tile_run}
    faults = []
    levels = {}
    for level in args.levels:
        reports = {}
        for mode in MODES:
            for corner in CORNERS:
                try:
                    reports[(mode, corner)] = parse_report(Path(args.reports) / f"{level}_{mode}_{corner}.rpt",
                                                           mode, corner)
                except ReportError as error:
                    faults.append(f"{level}: {error}")
        if len(reports) == len(MODES) * len(CORNERS):
            levels[level] = (reports, runs.get(level) or "unnamed")

    if faults:
        for fault in faults:
            print(f"stage_margin: {fault}")
        print("stage_margin: FAIL, no table written")
        return 1

    write_document(args.out, levels, args.grades)
    negative = 0
    for level, (reports, _) in levels.items():
        setup = reports[("func", "slow")]
        period = setup["clocks"].get("clk", 1000.0)
        for (mode, corner), report in sorted(reports.items()):
            check = "setup" if corner == "slow" else "hold"
            print(f"FIGURE margin_{level}_{check}_{mode}_ps {report['worst']:.2f}")
            negative += sum(1 for entry in report["groups"].values() if entry["slack"] < 0)
        for grade in args.grades:
            need = period - 1e6 / (grade * 1000.0)
            limiting = [label(name) for name, entry in sorted(setup["groups"].items(), key=lambda item: group_order(item[0]))
                        if entry["slack"] < need]
            print(f"stage_margin: {level} at {grade:.1f} GHz needs {need:.1f} ps, limited by "
                  f"{', '.join(limiting) if limiting else 'none'}")
    print(f"stage_margin: table written to {args.out}, {negative} groups with negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
