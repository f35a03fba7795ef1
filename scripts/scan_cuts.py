#!/usr/bin/env python3
# Proof of the scan cuts inside one clock

import argparse
import gzip
import itertools
import os
import re
import subprocess
import sys
import time
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = ["func", "mbist", "capture", "shift"]
SHOWN_FAILURES = 20


class Undecided(Exception):
    pass


# Parse and evaluate Liberty functions
class Function:
    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", text)
        self.position = 0
        if not self.tokens:
            raise Undecided(f"empty function '{text}'")
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise Undecided(f"cannot parse function '{text}'")
        self.names = set()
        self.collect(self.tree)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.parse_and())
        return tree

    # Operands side by side are an AND, as are * and &
    def parse_and(self):
        tree = self.parse_xor()
        while self.peek() is not None and (self.peek() in ("*", "&", "!", "(") or self.peek()[0].isalnum()
                                           or self.peek()[0] == "_"):
            if self.peek() in ("*", "&"):
                self.take()
            tree = ("and", tree, self.parse_xor())
        return tree

    def parse_xor(self):
        tree = self.parse_unary()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.parse_unary())
        return tree

    def parse_unary(self):
        token = self.take()
        if token == "!":
            tree = ("not", self.parse_unary())
        elif token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise Undecided(f"unbalanced parentheses in '{self.text}'")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif token is not None and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            tree = ("var", token)
        else:
            raise Undecided(f"cannot parse function '{self.text}' at '{token}'")
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def collect(self, tree):
        if tree[0] == "var":
            self.names.add(tree[1])
        for child in tree[1:]:
            if isinstance(child, tuple):
                self.collect(child)

    def value(self, values, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "const":
            return tree[1]
        if kind == "var":
            if tree[1] not in values:
                raise Undecided(f"'{tree[1]}' has no value in '{self.text}'")
            return values[tree[1]]
        if kind == "not":
            return 1 - self.value(values, tree[1])
        left = self.value(values, tree[1])
        right = self.value(values, tree[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


# Evaluate a Liberty state table
class StateTable:
    def __init__(self, inputs, states, table):
        self.inputs = inputs.split()
        self.states = states.split()
        self.rows = []
        for row in table.split(","):
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(self.inputs) or \
                    len(fields[1]) != len(self.states) or len(fields[2]) != len(self.states):
                raise Undecided(f"cannot parse state table row '{row.strip()}'")
            for symbol in fields[0] + fields[1]:
                if symbol not in ("L", "H", "-"):
                    raise Undecided(f"state table symbol '{symbol}' is not handled")
            for symbol in fields[2]:
                if symbol not in ("L", "H", "N"):
                    raise Undecided(f"state table symbol '{symbol}' is not handled")
            self.rows.append(fields)
        self.names = set(self.inputs)

    def next_state(self, values):
        outcome = None
        for inputs, current, following in self.rows:
            symbols = list(zip(inputs, self.inputs)) + list(zip(current, self.states))
            if all(symbol == "-" or (symbol == "H") == bool(values[name]) for symbol, name in symbols):
                result = tuple(values[state] if symbol == "N" else int(symbol == "H")
                               for symbol, state in zip(following, self.states))
                if outcome is not None and outcome != result:
                    raise Undecided("state table rows disagree")
                outcome = result
        if outcome is None:
            raise Undecided(f"state table has no row for {values}")
        return outcome


# Read the Liberty groups of the cells used
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_group(tokens, position):
    name = tokens[position]
    if tokens[position + 1] != "(":
        raise Undecided(f"Liberty group {name} has no arguments")
    position += 2
    arguments = []
    while tokens[position] != ")":
        if tokens[position] != ",":
            arguments.append(tokens[position].strip('"'))
        position += 1
    position += 1
    if tokens[position] != "{":
        raise Undecided(f"Liberty group {name} has no body")
    position += 1
    group = {"name": name, "arguments": arguments, "attributes": {}, "groups": []}
    while tokens[position] != "}":
        key = tokens[position]
        if tokens[position + 1] == ":":
            position += 2
            words = []
            while tokens[position] not in (";", "}"):
                words.append(tokens[position].strip('"'))
                position += 1
            if tokens[position] == ";":
                position += 1
            group["attributes"].setdefault(key, " ".join(words))
        elif tokens[position + 1] == "(":
            depth = 0
            end = position + 1
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                child, position = liberty_group(tokens, position)
                group["groups"].append(child)
            else:
                position = end + 1
                if tokens[position] == ";":
                    position += 1
        else:
            position += 1
    return group, position + 1


class Cell:
    def __init__(self, group):
        self.name = group["arguments"][0]
        self.clock_gate = "clock_gating_integrated_cell" in group["attributes"]
        self.pins = {}
        self.functions = []
        self.sequential = []
        self.table = None
        for child in group["groups"]:
            if child["name"] == "pin":
                attributes = child["attributes"]
                for name in child["arguments"]:
                    self.pins[name] = attributes.get("direction", "")
                for key in ("function", "state_function", "three_state"):
                    if key in attributes and attributes.get("direction") in ("output", "inout"):
                        self.functions.append(Function(attributes[key]))
            elif child["name"] in ("ff", "latch"):
                attributes = child["attributes"]
                self.sequential.append((child["name"], child["arguments"],
                                        {key: Function(text) for key, text in attributes.items()
                                         if key in ("next_state", "clocked_on", "clear", "preset",
                                                    "data_in", "enable")}))
            elif child["name"] == "statetable":
                self.table = StateTable(child["arguments"][0], child["arguments"][1],
                                        child["attributes"].get("table", ""))
        outputs = [name for name, direction in self.pins.items() if direction == "output"]
        if self.table is not None:
            self.kind = "clock gate" if self.clock_gate else "state table cell"
        elif self.sequential:
            self.kind = "flop" if self.sequential[0][0] == "ff" else "latch"
        elif outputs and len(self.functions) == len(outputs):
            self.kind = "logic"
        else:
            self.kind = "none"

    def state_names(self):
        names = set()
        for _, states, _ in self.sequential:
            names.update(states)
        if self.table is not None:
            names.update(self.table.states)
        return names

    # Check that a pin never changes the state or outputs
    # A latch's data input is left to the caller, which follows the latch's fanout.
    def independent(self, pin, constants, skip_data=False):
        functions = list(self.functions)
        for kind, _, attributes in self.sequential:
            for key, function in attributes.items():
                if not (skip_data and key == "data_in"):
                    functions.append(function)
        names = set(self.state_names())
        for function in functions:
            names |= function.names
        if self.table is not None:
            names |= self.table.names
        names.discard(pin)
        free = sorted(name for name in names if name not in constants)
        if len(free) > 16:
            raise Undecided(f"{self.name} has too many free inputs")
        for bits in itertools.product((0, 1), repeat=len(free)):
            values = dict(constants)
            values.update(zip(free, bits))
            outcomes = []
            for level in (0, 1):
                values[pin] = level
                outcome = [function.value(values) for function in functions]
                if self.table is not None:
                    outcome.append(self.table.next_state(values))
                outcomes.append(outcome)
            if outcomes[0] != outcomes[1]:
                return False
        return True

    def data_dependent(self, pin):
        for kind, _, attributes in self.sequential:
            if kind == "latch" and "data_in" in attributes and pin in attributes["data_in"].names:
                return True
        return False


def read_cells(paths, names):
    cells = {}
    pattern = re.compile(r'(?<![A-Za-z0-9_])cell\s*\(\s*"?([^"\s)]+)"?\s*\)')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt", errors="replace") as handle:
                text = handle.read()
        except OSError as problem:
            raise Undecided(f"cannot read {path}: {problem}")
        starts = [(match.start(), match.group(1)) for match in pattern.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in names or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            try:
                group, _ = liberty_group(liberty_tokens(text[start:end]), 0)
                cells[name] = Cell(group)
            except (Undecided, IndexError) as problem:
                cells[name] = f"{path}: {problem}"
    return cells


# Read the facts of one sta session
class Facts:
    def __init__(self, path):
        self.path = path
        self.libraries = []
        self.exceptions = {}
        self.instances = {}
        self.pins = {}
        self.ports = {}
        self.through = {}
        self.fanout = {}
        self.inputs = {}
        self.tied = {}
        self.design = None
        complete = False
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            kind = fields[0]
            if kind == "session":
                self.design, self.mode = fields[1], fields[2]
            elif kind == "library":
                self.libraries.append(fields[1])
            elif kind == "exception":
                self.exceptions[fields[1]] = {"line": fields[2], "options": fields[3:], "targets": []}
            elif kind == "target":
                self.exceptions[fields[1]]["targets"].append((fields[2], fields[3]))
            elif kind == "instance":
                self.instances[fields[1]] = (fields[2], {pin: int(value) for pin, value in
                                                         (field.split("=") for field in fields[3:])})
            elif kind == "pin":
                self.pins[fields[1]] = (fields[2], fields[3], fields[4])
            elif kind == "port":
                self.ports[fields[1]] = (fields[2], fields[3])
            elif kind == "through":
                self.through.setdefault(fields[1], []).append(fields[2])
            elif kind == "fanout":
                self.fanout[fields[1]] = fields[2:]
            elif kind == "input":
                self.inputs[fields[1]] = fields[2]
            elif kind == "tied":
                self.tied[(fields[1], fields[2])] = int(fields[3])
            elif kind == "end":
                complete = True
        if not complete or self.design is None:
            raise Undecided(f"{path} is incomplete")


# Judge every pin that a cut names, and what it reaches
class Judge:
    def __init__(self, top, tile, tile_cell, cells):
        self.top = top
        self.tile = tile
        self.tile_cell = tile_cell
        self.cells = cells
        self.memo = {}
        self.counted = set()
        self.classes = Counter()
        self.failures = []
        self.cut_ports = set()
        self.assumptions = {}
        for exception in top.exceptions.values():
            if exception["options"] == ["-to"]:
                self.cut_ports.update(name for kind, name in exception["targets"] if kind == "Port")

    def fail(self, facts, name, reason):
        self.failures.append(f"{facts.design} {name}: {reason}")
        return False, reason

    # Judge a pin once, and count it once under each role in which it is met
    def pin(self, facts, name, role, stack=()):
        key = (facts.design, name)
        if key not in self.memo:
            if key in stack:
                return True, "loop of latches"
            self.memo[key] = self.judge(facts, name, stack + (key,))
        covered, label = self.memo[key]
        if covered and (key, role) not in self.counted:
            self.counted.add((key, role))
            self.classes[(facts.design, role, label)] += 1
        return covered, label

    def judge(self, facts, name, stack):
        if name in facts.ports:
            return self.port(facts, name, stack)
        if name not in facts.pins:
            return self.fail(facts, name, "no facts for this pin")
        instance, pin, _ = facts.pins[name]
        cell_name, constants = facts.instances[instance]
        if facts is self.top and cell_name == self.tile_cell:
            return self.tile_input(instance, pin, stack)
        cell = self.cells.get(cell_name)
        if cell is None:
            return self.fail(facts, name, f"cell {cell_name} is in no Liberty file read")
        if isinstance(cell, str):
            return self.fail(facts, name, f"cell {cell_name} not parsed: {cell}")
        if pin in constants:
            return True, f"held at {constants[pin]} {self.source(facts, instance, [pin])}"
        inputs = {key: value for key, value in constants.items() if cell.pins.get(key) == "input"}
        try:
            if cell.kind == "logic":
                outputs = [key for key, direction in cell.pins.items() if direction == "output"]
                if all(output in constants for output in outputs):
                    return True, "stopped at a constant gate"
                return self.fail(facts, name, f"{cell_name} input ends a path, but its output is not constant")
            if cell.kind == "none":
                return self.fail(facts, name, f"{cell_name} has no logic function in its Liberty")
            if cell.kind == "latch" and cell.data_dependent(pin):
                if not cell.independent(pin, inputs, skip_data=True):
                    return self.fail(facts, name, f"{pin} of {cell_name} also drives its enable or state")
                outputs = facts.through.get(name, [])
                if not outputs:
                    return self.fail(facts, name, f"latch {pin} has no output fanout in the facts")
                for output in outputs:
                    for endpoint in facts.fanout.get(output, []):
                        covered, reason = self.pin(facts, endpoint, "behind a latch", stack)
                        if not covered:
                            return self.fail(facts, name, f"passes to {endpoint}, where {reason}")
                return True, f"{cell.kind} {pin}, passes only to covered pins"
            if cell.independent(pin, inputs):
                needed = [key for key in sorted(inputs)
                          if not cell.independent(pin, {k: v for k, v in inputs.items() if k != key})]
                held = " ".join(f"{key}={inputs[key]}" for key in needed)
                if not held:
                    return True, f"{cell.kind} {pin}, never used"
                return True, f"{cell.kind} {pin}, {held} {self.source(facts, instance, needed)}"
        except Undecided as problem:
            return self.fail(facts, name, f"{cell_name}: {problem}")

        # Name the inputs that would decide it if they were constant
        try:
            loose = [key for key, direction in sorted(cell.pins.items())
                     if direction == "input" and key != pin and key not in inputs]
            selectors = [key for key in loose
                         if any(cell.independent(pin, dict(inputs, **{key: level})) for level in (0, 1))]
        except Undecided as problem:
            return self.fail(facts, name, f"{cell_name}: {problem}")
        if selectors:
            return self.fail(facts, name, f"{pin} reaches the state of {cell_name}, "
                                          f"because {' and '.join(selectors)} is not constant")
        held = " ".join(f"{key}={value}" for key, value in sorted(inputs.items()))
        source = self.source(facts, instance, sorted(inputs))
        return self.fail(facts, name, f"{pin} reaches the state of {cell_name} with {held} {source}"
                         if held else f"{pin} reaches the state of {cell_name}")

    # Tell constants of the case analysis from tie cells
    def source(self, facts, instance, pins):
        if all((instance, pin) in facts.tied for pin in pins):
            return "tied off"
        if any((instance, pin) in facts.tied for pin in pins):
            return "partly tied off"
        return "by case analysis"

    def port(self, facts, name, stack):
        direction, _ = facts.ports[name]
        if direction != "output":
            return self.fail(facts, name, f"{direction} port reached")
        # A top output counts only when the SDC cuts it as well (scan_out),
        # because its timing is set against the tester.
        if facts is self.top:
            if name in self.cut_ports:
                return True, "output port with a cut of its own"
            return self.fail(facts, name, "output port reached, and it has no cut")
        tiles = [instance for instance, (cell_name, _) in self.top.instances.items() if cell_name == self.tile_cell]
        if not tiles:
            return self.fail(facts, name, "no tile at the top to follow it through")
        for instance in tiles:
            source = f"{instance}/{name}"
            if source not in self.top.fanout:
                return self.fail(facts, name, f"{source} is not followed at the top")
            for endpoint in self.top.fanout[source]:
                covered, reason = self.pin(self.top, endpoint, "behind a tile output", stack)
                if not covered:
                    return self.fail(facts, name, f"leaves the tile to {endpoint}, where {reason}")
        return True, "tile output, covered at the top"

    # Judge a tile input inside the tile
    # The tile session holds some inputs constant (scan_en), so every tile must
    # get the same values at the top.
    def tile_input(self, instance, port, stack):
        name = f"{instance}/{port}"
        if self.tile is None:
            return self.fail(self.top, name, f"no facts of {self.tile_cell}")
        if instance not in self.assumptions:
            _, constants = self.top.instances[instance]
            wrong = [f"{key}={value} in the tile, {constants.get(key, 'X')} at the top"
                     for key, value in sorted(self.tile.inputs.items())
                     if value in ("0", "1") and str(constants.get(key, "X")) != value]
            self.assumptions[instance] = wrong
        if self.assumptions[instance]:
            return self.fail(self.top, name, "; ".join(self.assumptions[instance]))
        if port not in self.tile.inputs:
            return True, f"tile model pin {port}, not in the tile netlist"
        if port not in self.tile.fanout:
            return self.fail(self.top, name, f"no fanout of {port} in the tile facts")
        for endpoint in self.tile.fanout[port]:
            covered, reason = self.pin(self.tile, endpoint, "reached", stack)
            if not covered:
                return self.fail(self.top, name, f"reaches {endpoint} in the tile, where {reason}")
        base = re.sub(r"\[\d+\]$", "", port)
        return True, f"tile input {base}" if self.tile.fanout[port] else f"tile input {base}, reaching nothing"


# Run one sta session
def session(args, design, netlist, sdc, mode, facts, log, extra):
    environment = dict(os.environ, DESIGN=design, NETLIST=str(netlist), SDC=str(sdc), MODE=mode,
                       FACTS=str(facts), **extra)
    for key in ("INPUTS", "FOLLOW", "LIBERTY"):
        if key not in extra:
            environment.pop(key, None)
    print(f"scan_cuts: {mode}: {design} session started (log {log})", flush=True)
    start = time.time()
    facts.unlink(missing_ok=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-exit", str(args.script)], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Undecided(f"{design} session ran past {args.timeout} s (log {log})")
    text = Path(log).read_text(errors="replace")
    errors = [line for line in text.splitlines() if "FAIL" in line or line.startswith("Error")]
    if result.returncode != 0 or errors or not facts.is_file():
        raise Undecided(f"{design} session failed: {errors[-1] if errors else 'exit ' + str(result.returncode)} "
                        f"(log {log})")
    print(f"scan_cuts: {mode}: {design} session done in {time.time() - start:.0f} s", flush=True)
    return Facts(facts)


# Prove one mode on both levels
def prove(args, mode):
    start = time.time()
    lines = []
    try:
        tile = None
        top_extra = {"LIBERTY": " ".join(str(path) for path in args.liberty)}
        if args.tile_netlist:
            tile = session(args, args.tile, args.tile_netlist, args.tile_sdc, mode,
                           args.build / f"{mode}_{args.tile}.facts", args.build / f"{mode}_{args.tile}.log",
                           {"INPUTS": "1"})
            reached = sorted({endpoint for endpoints in tile.fanout.values() for endpoint in endpoints
                              if endpoint in tile.ports and tile.ports[endpoint][0] == "output"})
            follow = args.build / f"{mode}_{args.tile}.follow"
            follow.write_text("".join(f"{args.tile} {{{port}}}\n" for port in reached))
            top_extra["FOLLOW"] = str(follow)
        top = session(args, args.top, args.top_netlist, args.top_sdc, mode,
                      args.build / f"{mode}_{args.top}.facts", args.build / f"{mode}_{args.top}.log", top_extra)

        names = {cell for facts in (top, tile) if facts for cell, _ in facts.instances.values()}
        names.discard(args.tile)
        cells = read_cells(top.libraries, names)
        judge = Judge(top, tile, args.tile if tile else None, cells)

        # Judge the cuts to pins
        cut_pins = 0
        for index, exception in sorted(top.exceptions.items(), key=lambda item: int(item[0])):
            targets = exception["targets"]
            options = " ".join(exception["options"])
            where = f"{Path(args.top_sdc).name}:{exception['line']}"
            if exception["options"] != ["-to"]:
                lines.append(f"{where} set_false_path {options}: outside this check")
                continue
            if not targets:
                judge.fail(top, "-", f"the cut at {where} names nothing")
                continue
            unresolved = [name for kind, name in targets if kind not in ("Pin", "Port")]
            if unresolved:
                judge.fail(top, unresolved[0], f"the cut at {where} names an object that is not a pin or port")
            pins = [name for kind, name in targets if kind == "Pin"]
            if not pins:
                lines.append(f"{where} set_false_path -to: {len(targets)} ports, outside this check")
                continue
            lines.append(f"{where} set_false_path -to: {len(pins)} pins")
            cut_pins += len(pins)
            for name in pins:
                judge.pin(top, name, "cut")
        if cut_pins == 0:
            judge.fail(top, "-", f"no false path to pins in mode {mode}")

        # Count the classes by level and role
        width = max([len(design) for design, _, _ in judge.classes] + [0])
        for (design, role, label), count in sorted(judge.classes.items()):
            lines.append(f"{design:{width}}  {role:20} {count:6}  {label}")
        failures = judge.failures
    except Undecided as problem:
        failures = [str(problem)]
    seconds = time.time() - start
    return mode, lines, failures, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--top-sdc", type=Path, required=True)
    parser.add_argument("--tile", default="vtb_tile")
    parser.add_argument("--tile-netlist", type=Path)
    parser.add_argument("--tile-sdc", type=Path)
    parser.add_argument("--liberty", type=Path, nargs="*", default=[])
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--script", type=Path, default=Path(__file__).with_suffix(".tcl"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    # Check every input before the sessions start
    inputs = [args.top_netlist, args.top_sdc, args.script] + list(args.liberty)
    if args.tile_netlist or args.tile_sdc:
        inputs += [args.tile_netlist, args.tile_sdc]
    missing = [str(path) for path in inputs if path is None or not Path(path).is_file()]
    if missing:
        print(f"scan_cuts: FAIL missing {' '.join(missing)}")
        sys.exit(1)
    if not os.environ.get("FLOW_HOME"):
        print("scan_cuts: FAIL FLOW_HOME is not set")
        sys.exit(1)
    args.build.mkdir(parents=True, exist_ok=True)

    start = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda mode: prove(args, mode), args.modes))

    # Report of each mode, with every failure in the file and the first on screen
    report = []
    shown = []
    failed = 0
    for mode, lines, failures, seconds in outcomes:
        failed += bool(failures)
        head = [f"{mode}: {'FAIL' if failures else 'pass'} in {seconds:.0f} s"] + \
               [f"{mode}:   {line}" for line in lines]
        listed = [f"{mode}:   FAIL {failure}" for failure in failures]
        report += head + listed
        shown += head + listed[:SHOWN_FAILURES]
        if len(failures) > SHOWN_FAILURES:
            shown.append(f"{mode}:   and {len(failures) - SHOWN_FAILURES} more failures")
    summary = args.build / "summary.txt"
    summary.write_text("\n".join(report) + "\n")
    for line in shown:
        print(f"scan_cuts: {line}")
    print(f"scan_cuts: report in {summary}, {time.time() - start:.0f} s in all")
    print(f"scan_cuts: {'FAIL, ' + str(failed) + ' of ' + str(len(outcomes)) + ' modes' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
