#!/usr/bin/env python3
"""Worst setup and hold path of each mode from signoff's timing reports.

Reads MODE/CORNER/setup.rpt and hold.rpt under each timing folder that
'signoff run' writes (OUT/timing), and writes a short text: a table of the
worst slack for each mode, corner and check, then the data path of the worst
setup and the worst hold path of each mode, with the clock network lines left
out.  A report that is missing, holds no path or has a path without a slack
line fails the script.
"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
KEEP = re.compile(r"(data arrival time|data required time|library (setup|hold) time|clock uncertainty|"
                  r"clock reconvergence pessimism|output external delay|input external delay|"
                  r"clock (\S+) \((rise|fall) edge\)|max_delay|min_delay)")


class ReportError(Exception):
    pass


def paths(report):
    """Split a report_checks text into paths, each with its slack."""
    text = report.read_text(errors="replace")
    chunks = re.split(r"(?m)^(?=Startpoint: )", text)
    found = []
    for chunk in chunks:
        if not chunk.startswith("Startpoint: "):
            continue
        lines = chunk.splitlines()
        slack = None
        for line in lines:
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
        if slack is None:
            raise ReportError(f"{report}: a path from '{lines[0][12:]}' has no slack line")
        found.append((slack, lines))
    if not found:
        raise ReportError(f"{report}: no path")
    return found


def describe(line):
    """The description column of a path line: what follows the numbers and the edge."""
    tokens = line.split()
    while tokens and re.fullmatch(r"-?\d+(\.\d+)?", tokens[0]):
        tokens.pop(0)
    if tokens and tokens[0] in ("^", "v"):
        tokens.pop(0)
    return " ".join(tokens)


def condense(lines):
    """Header, data path and the required-time lines of one path."""
    header = [line for line in lines[:6] if line.split(":")[0] in ("Startpoint", "Endpoint", "Path Group",
                                                                   "Path Type")]
    start = lines[0][len("Startpoint: "):].split(" ")[0]
    end = lines[1][len("Endpoint: "):].split(" ")[0]
    table = []
    in_data = False
    arrival_seen = False
    for line in lines:
        description = describe(line)
        if not arrival_seen:
            if not in_data and (description.startswith(start + "/") or
                                description.startswith(start + " ")):
                in_data = True
            if in_data or KEEP.search(line):
                table.append(line)
            if "data arrival time" in line:
                arrival_seen = True
                in_data = False
                table.append("   ...")
        elif KEEP.search(line) or SLACK.match(line) or describe(line).startswith(end + "/"):
            table.append(line)
        if SLACK.match(line):
            break
    return header, table, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the sign-off run, for the heading")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--modes", required=True, help="comma-separated modes that must be present")
    parser.add_argument("timing", type=Path, nargs="+", help="timing folders of signoff runs")
    args = parser.parse_args()

    modes = args.modes.split(",")
    folders = {}
    for timing in args.timing:
        for mode_dir in sorted(timing.iterdir()):
            if mode_dir.is_dir() and mode_dir.name in modes:
                folders[mode_dir.name] = mode_dir
    missing = [mode for mode in modes if mode not in folders]
    if missing:
        print(f"worst_paths: FAIL no timing reports for {', '.join(missing)}")
        sys.exit(1)

    table = [f"{'mode':8} {'corner':6} {'setup ps':>9} {'hold ps':>9}"]
    worst = {}
    try:
        for mode in modes:
            for corner in CORNERS:
                row = [f"{mode:8} {corner:6}"]
                for check in ("setup", "hold"):
                    report = folders[mode] / corner / f"{check}.rpt"
                    if not report.is_file():
                        raise ReportError(f"{report} is missing")
                    slack, lines = min(paths(report), key=lambda item: item[0])
                    row.append(f"{slack * 1000:9.1f}")
                    key = (mode, check)
                    if key not in worst or slack < worst[key][0]:
                        worst[key] = (slack, corner, lines)
                table.append(" ".join(row))
    except ReportError as error:
        print(f"worst_paths: FAIL {error}")
        sys.exit(1)

    out = [f"Worst paths of {args.run}, written by scripts/worst_paths.py from signoff's timing reports.",
           "Slack in ps, the worst path of each report (every path group). Paths through the staging",
           "macros rest on their typical-only timing view and are estimates.", ""]
    out += table
    for mode in modes:
        for check in ("setup", "hold"):
            slack, corner, lines = worst[(mode, check)]
            header, path, _ = condense(lines)
            out += ["", f"== {mode} {check}, worst at {corner}: {slack * 1000:.1f} ps", ""]
            out += header + [""] + path
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(out) + "\n")
    print(f"worst_paths: wrote {args.output} ({len(modes)} modes)")


if __name__ == "__main__":
    main()
