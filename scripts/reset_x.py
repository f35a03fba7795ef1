#!/usr/bin/env python3
# Four-state reset simulation in Icarus

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

# Runs of each level: bench and plusargs
RUNS = {
    "vtb_tile": ("vtb_tile_reset_tb", [[]]),
    "vtb_top": ("vtb_top_reset_tb", [["+order=core_first"], ["+order=register_first"], ["+order=core_alone"],
                                     ["+order=register_alone"]]),
}

# A power-up against the rule of the specification may leave outputs unknown. Those checks
# are reported and not counted, but they must stay listed as open under this key.
OUTSIDE_KEY = "reset_x_power_up"

MODELS = sorted(str(path) for path in Path("tb/cells").glob("*.sv"))
MACRO_MODEL = "tb/fakeregfile_128x64.sv"


def fail(message):
    print(f"reset_x: FAIL {message}", flush=True)
    sys.exit(1)


def run(command, log, timeout):
    print(f"reset_x: running {' '.join(str(part) for part in command[:3])} ... (log {log})", flush=True)
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run([str(part) for part in command], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s (log {log})")
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0:
        print("\n".join(text.splitlines()[-15:]))
        fail(f"{command[0]} exited with {result.returncode} (log {log})")
    print(f"reset_x: done in {time.time() - start:.0f} s", flush=True)
    return text


# Elaborate the RTL with Yosys into plain Verilog, because Icarus does not read every
# SystemVerilog form the RTL uses (default assignment patterns, casts). The kit cell and macro
# models stay as they are, and processes keep their four-state behaviour.
def lower_rtl(level, output, timeout):
    design = json.loads(Path("design.json").read_text())
    files = design["files"]
    blackboxes = []
    for model in MODELS + [MACRO_MODEL]:
        blackboxes += ["--blackboxed-module", Path(model).stem]
    script = (f"read_slang {' '.join(files + MODELS + [MACRO_MODEL])} {' '.join(blackboxes)} --top {level}; "
              f"proc; bwmuxmap; opt_clean; write_verilog -noattr {output}")
    run(["yosys", "-q", "-p", script], output.with_suffix(".yosys.log"), timeout)
    if not output.is_file():
        fail(f"yosys wrote no {output}")


def simulate(level, view, sources, build, timeout, extra):
    bench, runs = RUNS[level]
    binary = build / f"{level}_{view}.vvp"
    run(["iverilog", "-g2012", "-o", binary, "-s", bench] + sources + [f"tests/reset/{bench}.sv"],
        build / f"{level}_{view}.build.log", timeout)
    failures = 0
    outside = []
    for plusargs in runs:
        name = "_".join([level, view] + [re.sub(r"\W+", "", arg) for arg in plusargs])
        text = run(["vvp", "-n", binary] + plusargs + extra, build / f"{name}.log", timeout)
        for line in text.splitlines():
            if line.startswith(("reset_x: FAIL", "reset_x: PASS", "reset_x: OUTSIDE RULE")):
                print(line, flush=True)
        # Fail a run that the simulator cut short or that ran another sequence
        errors = re.findall(r"^(?:VVP ERROR|.*\berror\b).*$", text, re.M | re.I)
        ran = re.search(r"^reset_x: order (\S+)", text, re.M)
        wanted = next((arg.split("=", 1)[1] for arg in plusargs if arg.startswith("+order=")), None)
        if errors:
            print(f"reset_x: FAIL {name} has simulator errors, the first: {errors[0]}", flush=True)
            failures += 1
        elif wanted and (not ran or ran.group(1) != wanted):
            print(f"reset_x: FAIL {name} did not run order {wanted}", flush=True)
            failures += 1
        elif not re.search(r"^reset_x: PASS", text, re.M):
            failures += 1
            if not re.search(r"^reset_x: FAIL", text, re.M):
                print(f"reset_x: FAIL {name} ended without a verdict", flush=True)
        outside += [f"{name}: {line}" for line in re.findall(r"^reset_x: OUTSIDE RULE (.*)$", text, re.M)]
    return failures, outside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--cells", type=Path, help="Icarus cell models, for the netlists")
    parser.add_argument("--tile-netlist", type=Path)
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--inject-x", action="store_true", help="force one control output unknown in every run")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"), help="list of open items")
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)
    extra = ["+inject_x"] if args.inject_x else []
    failures = 0
    outside = []

    # RTL of both levels
    for level in RUNS:
        rtl = args.build / f"{level}_rtl.v"
        print(f"reset_x: {level} RTL", flush=True)
        lower_rtl(level, rtl, args.timeout)
        sources = [rtl] + MODELS + ([MACRO_MODEL] if level == "vtb_top" else [])
        failed, unknown = simulate(level, "rtl", sources, args.build, args.timeout, extra)
        failures += failed
        outside += unknown

    # Netlists, where they are given
    if args.tile_netlist:
        for path in [args.cells, args.tile_netlist] + ([args.top_netlist] if args.top_netlist else []):
            if path is None or not path.is_file():
                fail(f"missing {path}")
        print("reset_x: vtb_tile netlist", flush=True)
        failed, unknown = simulate("vtb_tile", "netlist", [args.cells, args.tile_netlist], args.build, args.timeout,
                                   extra)
        failures += failed
        outside += unknown
        if args.top_netlist:
            print("reset_x: vtb_top netlist", flush=True)
            failed, unknown = simulate("vtb_top", "netlist",
                                       [args.cells, MACRO_MODEL, args.tile_netlist, args.top_netlist],
                                       args.build, args.timeout, extra)
            failures += failed
            outside += unknown
    else:
        print("reset_x: no netlist given, the RTL alone was simulated", flush=True)

    # Report the power-up against the rule apart from the verdict
    listed = args.pending.is_file() and re.search(rf"^{OUTSIDE_KEY}\s", args.pending.read_text(), re.M)
    if outside:
        print("reset_x: a power-up with one reset alone breaks the power-up rule of the specification "
              "(both resets asserted together), so these unknown outputs are not counted in the verdict:", flush=True)
        for line in outside:
            print(f"reset_x:   {line}", flush=True)
        if listed:
            print(f"reset_x: they stay open as {OUTSIDE_KEY} in {args.pending}", flush=True)
        else:
            print(f"reset_x: FAIL the unknown outputs outside the rule are not listed as {OUTSIDE_KEY} in {args.pending}",
                  flush=True)
            failures += 1
    elif listed:
        print(f"reset_x: no output was unknown outside the rule, so {OUTSIDE_KEY} can leave {args.pending}", flush=True)

    print(f"reset_x: {'FAIL, ' + str(failures) + ' runs or listings failed' if failures else 'PASS'}", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
