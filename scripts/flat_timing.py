#!/usr/bin/env python3
# Flat timing in every mode at both corners

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = ["func", "mbist", "shift", "capture", "scan_enable"]
CORNERS = ["slow", "fast"]
RESULT = re.compile(r"^flat_timing: RESULT (\w+) (\w+) (\w+) setup_wns_ps (\S+) setup_tns_ps (\S+) "
                    r"hold_wns_ps (\S+) hold_tns_ps (\S+) unannotated (\d+) clocks (\w+)$", re.M)


# One sta session for each mode and corner
def session(args, mode, corner):
    log = args.build / f"{mode}_{corner}.log"
    environment = dict(os.environ, TOP_NETLIST=str(args.top_netlist), TILE_NETLIST=str(args.tile_netlist),
                       TOP_SPEF=str(args.top_spef), TILE_SPEF=str(args.tile_spef), MODE=mode, CORNER=corner,
                       REPORT_DIR=str(args.build), CLOCK_TREE=args.clock_tree)
    print(f"flat_timing: {mode} {corner} started (log {log})", flush=True)
    start = time.time()
    try:
        with open(log, "w") as handle:
            subprocess.run(["sta", "-no_init", "-exit", "scripts/flat_timing.tcl"], stdout=handle,
                           stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return mode, corner, None, f"ran past {args.timeout} s"
    text = log.read_text(errors="replace")
    match = RESULT.search(text)
    if not match:
        errors = [line for line in text.splitlines() if "FAIL" in line or line.startswith("Error")]
        return mode, corner, None, (errors[-1] if errors else "no result line") + f" (log {log})"
    print(f"flat_timing: {mode} {corner} done in {time.time() - start:.0f} s", flush=True)
    return mode, corner, match.groups(), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--tile-netlist", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path, required=True)
    parser.add_argument("--tile-spef", type=Path, required=True)
    parser.add_argument("--clock-tree", default="1")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    for path in [args.top_netlist, args.tile_netlist, args.top_spef, args.tile_spef]:
        if not path.is_file():
            print(f"flat_timing: FAIL missing {path}")
            sys.exit(1)
    args.build.mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda pair: session(args, *pair),
                                 [(mode, corner) for corner in CORNERS for mode in MODES]))

    # Table of the sessions
    failures = 0
    lines = [f"{'mode':8} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12} "
             f"{'unannotated':>11}  clocks    verdict"]
    for mode, corner, result, problem in outcomes:
        if result is None:
            failures += 1
            lines.append(f"{mode:8} {corner:6} FAIL {problem}")
            continue
        verdict, _, _, setup_wns, setup_tns, hold_wns, hold_tns, unannotated, clocks = result
        if verdict != "pass":
            failures += 1
        lines.append(f"{mode:8} {corner:6} {float(setup_wns):10.1f} {float(setup_tns):12.1f} {float(hold_wns):10.1f} "
                     f"{float(hold_tns):12.1f} {unannotated:>11}  {clocks:9} {verdict}")
    summary = args.build / "summary.txt"
    summary.write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"flat_timing: {line}")
    print(f"flat_timing: slack in ps, table in {summary}")
    print(f"flat_timing: {'FAIL, ' + str(failures) + ' of ' + str(len(outcomes)) + ' sessions' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
