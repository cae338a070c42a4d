#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py : functional patch from a routed netlist to a new one
# ----------------------------------------------------------------------------

import argparse
import gzip
import hashlib
import os
import pickle
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader

WIDTH = 8192
MASK = (1 << WIDTH) - 1
INSERTED_PORTS = re.compile(r"^scan_(in|out)\[\d+\]$")
SCAN_PINS = {"SE", "SI"}
TIE_CELL = re.compile(r"^TIE(HI|LO)x")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

GROUP = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(direction|function|clocked_on|clock)\s*:\s*"?([^";]*)"?\s*;')
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clock_pins = set()
        self.kind = "logic"


def parse_function(text):
    """Liberty function into a tree of ('var', pin), ('const', bit),
    ('not', a), ('and', [..]), ('or', [..]), ('xor', [..])."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    cursor = 0

    def peek():
        return tokens[cursor] if cursor < len(tokens) else None

    def take():
        nonlocal cursor
        cursor += 1
        return tokens[cursor - 1]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def conjunction():
        terms = [unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = disjunction()
    if cursor != len(tokens):
        raise ValueError(f"unreadable function {text!r}")
    return tree


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            depth = 0
            cell = None
            cell_depth = pin_depth = None
            pin = None
            for line in source:
                group = GROUP.match(line)
                if group and group.group(1) == "cell":
                    cell = cells.setdefault(group.group(2), Cell(group.group(2)))
                    cell_depth = depth
                elif group and cell is not None and pin is None:
                    pin = group.group(2)
                    pin_depth = depth
                elif cell is not None:
                    stripped = line.strip()
                    if re.match(r"^(ff|ff_bank)\s*\(", stripped):
                        cell.kind = "register"
                    elif re.match(r"^latch\s*\(", stripped):
                        cell.kind = "latch"
                    elif stripped.startswith("clock_gating_integrated_cell"):
                        cell.kind = "gate"
                    elif stripped.startswith("memory"):
                        cell.kind = "macro"
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        if pin is not None and key == "direction":
                            cell.direction[pin] = value.strip()
                        elif pin is not None and key == "function":
                            cell.function[pin] = value.strip()
                        elif pin is not None and key == "clock" and value.strip() == "true":
                            cell.clock_pins.add(pin)
                        elif key == "clocked_on":
                            cell.clock_pins.update(re.findall(r"[A-Za-z_]\w*", value))
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    for cell in cells.values():
        if cell.kind == "logic" and not any(d == "output" for d in cell.direction.values()):
            cell.kind = "physical"
        if cell.kind == "logic":
            for output in [p for p, d in cell.direction.items() if d == "output"]:
                if output not in cell.function:
                    cell.kind = "macro"
            cell.trees = {p: parse_function(f) for p, f in cell.function.items()
                          if cell.direction.get(p) == "output"}
    return cells


def tree_python(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {tree_python(tree[1], names)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(tree_python(t, names) for t in tree[1]) + ")"


def tree_smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {tree_smt(tree[1], names)})"
    return f"({kind} " + " ".join(tree_smt(t, names) for t in tree[1]) + ")"


def tree_inputs(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] in ("and", "or", "xor"):
        for child in tree[1]:
            tree_inputs(child, found)
    elif tree[0] == "not":
        tree_inputs(tree[1], found)
    return found


# ----------------------------------------------------------------------------
# Netlist model
# ----------------------------------------------------------------------------

class Design:
    """A flat netlist with each pin bit as (instance, pin, index)."""

    def __init__(self, path, cells, label):
        self.label = label
        self.netlist = netlist_reader.read(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.kind = {}
        unknown = set()
        for name, (master, pins) in self.netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                unknown.add(master)
                continue
            self.kind[name] = cell.kind
            for pin, nets in pins.items():
                direction = cell.direction.get(pin)
                for index, raw in enumerate(nets):
                    net = self.netlist.net(raw)
                    if direction == "output":
                        if net in self.driver:
                            fail(f"{label}: net {net} has two drivers")
                        self.driver[net] = (name, pin, index)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((name, pin, index))
        physical = {m for m in unknown if re.match(r"^(TAPCELL|FILLER|DECAP)", m)}
        if unknown - physical:
            fail(f"{label}: no Liberty view of {sorted(unknown - physical)[:5]}")
        self.ports = dict(self.netlist.ports)
        for port, direction in self.ports.items():
            net = self.netlist.net(port)
            if direction == "input":
                self.driver[net] = (None, port, 0)
            else:
                self.loads.setdefault(net, []).append((None, port, 0))

    def master(self, name):
        return self.netlist.instances[name][0]

    def pin_nets(self, name):
        cell = self.cells[self.master(name)]
        for pin, nets in self.netlist.instances[name][1].items():
            for index, raw in enumerate(nets):
                yield pin, index, self.netlist.net(raw), cell.direction.get(pin)

    def source_key(self, net):
        """Key shared by both netlists for a net that no logic drives."""
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", self.label, net)
        name, pin, index = driver
        if name is None:
            return ("port", pin)
        if self.kind[name] in ("register", "latch", "gate", "macro"):
            return ("pin", name, pin, index)
        return None

    def endpoints(self):
        """Pins that the comparison meets: register, gate and macro inputs
        other than clocks and scan, and output ports."""
        found = {}
        for name, kind in self.kind.items():
            if kind not in ("register", "latch", "gate", "macro"):
                continue
            cell = self.cells[self.master(name)]
            for pin, index, net, direction in self.pin_nets(name):
                if direction != "input" or pin in cell.clock_pins:
                    continue
                if kind in ("register", "latch") and pin in SCAN_PINS:
                    continue
                found[("pin", name, pin, index)] = net
        for port, direction in self.ports.items():
            if direction == "output" and not INSERTED_PORTS.match(port):
                found[("port", port)] = self.netlist.net(port)
        return found

    def clock_root(self, net):
        """Gate instance or port behind a clock net, through buffers and
        inverters."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            name, pin, _ = driver
            if name is None:
                return pin
            if self.kind[name] == "gate":
                return name
            master = self.master(name)
            if not re.match(r"^(BUF|INV|HB)", master):
                return f"logic:{name}"
            inputs = [n for p, i, n, d in self.pin_nets(name) if d == "input"]
            net = inputs[0]
        return None

    def order(self):
        """Logic instances in topological order."""
        waiting = {}
        ready = []
        users = {}
        for name, kind in self.kind.items():
            if kind != "logic":
                continue
            inputs = {n for p, i, n, d in self.pin_nets(name) if d == "input"}
            pending = 0
            for net in inputs:
                driver = self.driver.get(net)
                if driver is not None and driver[0] is not None and self.kind[driver[0]] == "logic":
                    pending += 1
                    users.setdefault(net, []).append(name)
            if pending:
                waiting[name] = pending
            else:
                ready.append(name)
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            for p, i, net, d in self.pin_nets(name):
                if d != "output":
                    continue
                for user in users.get(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        del waiting[user]
                        ready.append(user)
        if waiting:
            fail(f"{self.label}: a combinational loop holds {len(waiting)} cells, such as {sorted(waiting)[:3]}")
        return ordered


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def source_word(key):
    """Random word of a source, the same in both netlists: half uniform, a
    quarter mostly low and a quarter mostly high, for rare conditions."""
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "big")
    draw = random.Random(seed)
    words = [draw.getrandbits(WIDTH) for _ in range(3)]
    half = (1 << (WIDTH // 2)) - 1
    low = ((1 << (WIDTH // 4)) - 1) << (WIDTH // 2)
    high = MASK ^ half ^ low
    return (words[0] & half) | (words[0] & words[1] & words[2] & low) | ((words[0] | words[1] | words[2]) & high)


class Simulator:
    def __init__(self, design, width=WIDTH, source_value=source_word, order=None):
        self.design = design
        self.mask = (1 << width) - 1
        self.value = {}
        self.compiled = {}
        nets = set(design.driver) | set(design.loads)
        for net in nets:
            key = design.source_key(net)
            if key is not None:
                self.value[net] = 0 if key[0] == "undriven" else source_value(key)
        self.order = order or design.order()
        for name in self.order:
            self.evaluate(name)

    def function(self, master, pin):
        if (master, pin) not in self.compiled:
            tree = self.design.cells[master].trees[pin]
            inputs = tree_inputs(tree)
            names = {p: f"v{k}" for k, p in enumerate(inputs)}
            code = f"lambda M, {', '.join(names[p] for p in inputs) or '_'}: {tree_python(tree, names)}"
            self.compiled[(master, pin)] = (eval(code), inputs)
        return self.compiled[(master, pin)]

    def evaluate(self, name):
        design = self.design
        master = design.master(name)
        pins = design.netlist.instances[name][1]
        for pin, index, net, direction in design.pin_nets(name):
            if direction != "output":
                continue
            function, inputs = self.function(master, pin)
            arguments = [self.value.get(design.netlist.net(pins[p][0]), 0) if p in pins else 0 for p in inputs]
            self.value[net] = function(self.mask, *arguments) if inputs else function(self.mask, 0)


# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

def logic_inputs(design, net):
    driver = design.driver[net]
    return [n for p, i, n, d in design.pin_nets(driver[0]) if d == "input"]


def cone_nets(design, roots):
    """Every net in the fan-in cones of roots, sources included, in
    topological order."""
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if design.source_key(net) is None:
            stack.extend(logic_inputs(design, net))
    position = {name: k for k, name in enumerate(design.order_cache)}
    sources = [n for n in seen if design.source_key(n) is not None]
    logic = sorted((n for n in seen if design.source_key(n) is None), key=lambda n: position[design.driver[n][0]])
    return sources + logic


def prove_pairs(old, new, pairs, work, timeout_s, values=False, checks=(), jobs=1):
    """Proves each (new net, old net) pair equal with z3 and returns the
    verdicts: unsat (equal), sat (different) or unknown. Every new net of a
    pair stands for its old partner in the cones of the others, which holds
    by induction over the cone order only when every pair is proved. With
    jobs above 1 the checks are dealt in turn to that many solver runs, each
    with every definition; the verdicts come back in the pairs' order."""
    if not pairs and not checks:
        return []
    partner = dict(pairs)
    symbols = {}
    sources = {}
    lines = ["(set-logic QF_UF)", f"(set-option :timeout {int(timeout_s * 1000)})"]

    def define(design, prefix, net, substitute):
        key = design.source_key(net)
        symbol = f"{prefix}{len(symbols)}"
        if key is not None and key[0] == "undriven":
            lines.append(f"(define-fun {symbol} () Bool false)")
        elif key is not None:
            if key not in sources:
                sources[key] = f"s{len(sources)}"
                lines.append(f"(declare-const {sources[key]} Bool)")
            symbol = sources[key]
        else:
            name, pin, _ = design.driver[net]
            cell = design.cells[design.master(name)]
            instance_pins = design.netlist.instances[name][1]
            names = {}
            for input_pin in tree_inputs(cell.trees[pin]):
                input_net = design.netlist.net(instance_pins[input_pin][0])
                if substitute and input_net in partner:
                    names[input_pin] = symbols[("o", partner[input_net])]
                else:
                    names[input_pin] = symbols[(prefix, input_net)]
            lines.append(f"(define-fun {symbol} () Bool {tree_smt(cell.trees[pin], names)})")
        symbols[(prefix, net)] = symbol

    for net in cone_nets(old, [o for n, o in pairs] + [o for n, o in checks]):
        define(old, "o", net, False)
    for net in cone_nets(new, [n for n, o in pairs] + [n for n, o in checks]):
        define(new, "n", net, True)
    queries = []
    for new_net, old_net in list(pairs) + list(checks):
        query = ["(push 1)", f"(assert (not (= {symbols[('n', new_net)]} {symbols[('o', old_net)]})))", "(check-sat)"]
        if values:
            query.append("(get-value (" + " ".join(sources.values()) + "))")
        query.append("(pop 1)")
        queries.append(query)
    total = len(queries)
    jobs = max(1, min(jobs, total))
    stem = "examples" if values else "boundary"
    runs = []
    for job in range(jobs):
        path = os.path.join(work, f"{stem}.smt2" if jobs == 1 else f"{stem}_{job}.smt2")
        with open(path, "w") as target:
            target.write("\n".join(lines) + "\n")
            for query in queries[job::jobs]:
                target.write("\n".join(query) + "\n")
        runs.append(subprocess.Popen(["z3", "-smt2", path], stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True))
    outputs = []
    for job, run in enumerate(runs):
        try:
            stdout, stderr = run.communicate(timeout=timeout_s * len(queries[job::jobs]) + 300)
        except subprocess.TimeoutExpired:
            run.kill()
            stdout, stderr = run.communicate()
            stdout = ""
        outputs.append((stdout, stderr))
    if values:
        keys = {symbol: key for key, symbol in sources.items()}
        blocks = [None] * total
        for job, (stdout, stderr) in enumerate(outputs):
            answered = [block for block in re.split(r"^(?=sat$|unsat$|unknown$)", stdout, flags=re.M)
                        if block.startswith(("sat", "unsat", "unknown"))]
            for index, block in zip(range(job, total, jobs), answered):
                blocks[index] = block
        examples = []
        for block in blocks:
            if block is not None and block.startswith("sat"):
                examples.append({keys[symbol]: bit == "true"
                                 for symbol, bit in re.findall(r"\((s\d+) (true|false)\)", block)})
        return examples
    verdicts = [None] * total
    for job, (stdout, stderr) in enumerate(outputs):
        answers = [line.strip() for line in stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
        wanted = len(queries[job::jobs])
        if len(answers) != wanted:
            print(f"note: solver run {job} answered {len(answers)} of {wanted} checks: {stdout[-300:]} {stderr[-300:]}")
            answers += ["unknown"] * (wanted - len(answers))
        for index, answer in zip(range(job, total, jobs), answers):
            verdicts[index] = answer
    return verdicts


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def clean(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch of a routed netlist")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--work", required=True, help="folder for the proof files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--proof-timeout", type=float, default=20.0, help="seconds for each proof")
    parser.add_argument("--jobs", type=int, default=1, help="solver runs side by side")
    parser.add_argument("--resume", action="store_true",
                        help="take up the refusals and counterexamples of an earlier run on the same inputs")
    parser.add_argument("--reuse", action="store_true", help="use dead cells again for new ones of the same function")
    arguments = parser.parse_args()

    started = time.time()
    cells = read_liberty(arguments.liberty)
    old = Design(arguments.old, cells, "old")
    new = Design(arguments.new, cells, "new")
    print(f"read {len(old.kind)} and {len(new.kind)} cells in {time.time() - started:.1f} s")

    # Registers, gates and macros pair by name
    sequential = ("register", "latch", "gate", "macro")
    old_state = {n for n, k in old.kind.items() if k in sequential}
    new_state = {n for n, k in new.kind.items() if k in sequential}
    added = sorted(new_state - old_state)
    removed = sorted(old_state - new_state)
    for name in added + removed:
        kind = (new.kind.get(name) or old.kind.get(name))
        if kind != "register":
            fail(f"{name}: a {kind} is added or removed; only registers may be")
    for name in sorted(new_state & old_state):
        if old.kind[name] != new.kind[name]:
            fail(f"{name} is a {old.kind[name]} in the routed netlist and a {new.kind[name]} in the new one")

    # Clock roots must agree for every register that both hold.
    new_clock = {}
    for name in new_state:
        cell = cells[new.master(name)]
        for pin, index, net, direction in new.pin_nets(name):
            if pin in cell.clock_pins and direction == "input":
                new_clock[(name, pin)] = new.clock_root(net)
    for (name, pin), root in new_clock.items():
        if name in old_state:
            nets = old.netlist.pin_nets(name, pin)
            if nets and old.clock_root(nets[0]) != root:
                fail(f"{name}/{pin} is clocked from {old.clock_root(nets[0])} in the routed netlist and {root} in the new one")

    # Signatures
    started = time.time()
    old_sim = Simulator(old)
    new_sim = Simulator(new)
    old.order_cache = old_sim.order
    new.order_cache = new_sim.order
    print(f"simulated {WIDTH} patterns in {time.time() - started:.1f} s")

    old_ends = old.endpoints()
    new_ends = new.endpoints()
    changed = sorted(k for k in new_ends if k in old_ends and new_sim.value[new_ends[k]] != old_sim.value[old_ends[k]])
    print(f"{len(changed)} endpoints differ in simulation")
    fresh = sorted(k for k in new_ends if k not in old_ends)
    gone = sorted(k for k in old_ends if k not in new_ends)
    for key in gone:
        if key[0] != "pin" or key[1] not in removed:
            fail(f"endpoint {key} of the routed netlist has no counterpart")
    for key in fresh:
        if key[0] != "pin" or key[1] not in added:
            fail(f"endpoint {key} of the new netlist has no counterpart")

    # Nets of the routed netlist by signature. Clock nets and nets that a
    # port drives directly are left out, as are constants other than ties.
    clock_nets = set()
    for name, kind in old.kind.items():
        if kind in sequential:
            cell = cells[old.master(name)]
            for pin, index, net, direction in old.pin_nets(name):
                if pin in cell.clock_pins and direction == "input":
                    while net not in clock_nets:
                        clock_nets.add(net)
                        driver = old.driver.get(net)
                        if driver is None or driver[0] is None or old.kind[driver[0]] != "logic":
                            break
                        inputs = [n for p, i, n, d in old.pin_nets(driver[0]) if d == "input"]
                        if len(inputs) != 1:
                            break
                        net = inputs[0]
    by_signature = {}
    for net, value in old_sim.value.items():
        if net in clock_nets:
            continue
        driver = old.driver.get(net)
        if driver is None:
            continue
        name = driver[0]
        if name is None:
            if old.ports.get(driver[1]) == "input" and net in old.loads:
                preference = 2
            else:
                continue
        elif value in (0, MASK) and not TIE_CELL.match(old.master(name)):
            continue
        elif old.kind[name] == "logic" and re.match(r"^(hold|load_slew)", name):
            preference = 1
        else:
            preference = 0
        fanout = len(old.loads.get(net, []))
        by_signature.setdefault((value, None), []).append((preference, fanout, net))
    for value in by_signature:
        by_signature[value].sort()
    old_extra = {}
    new_extra = {}
    examples = []

    def signature(extra, simulation, net):
        return (simulation.value.get(net), extra.get(net))

    # Walk the new cones back to nets that the routed netlist holds. Every
    # net below such a boundary that has a partner by signature is proved
    # with it, so that each proof spans one cell of the new netlist. A pair
    # that the proof refuses is walked through on the next pass.
    def family(master):
        return re.sub(r"x\d.*$", "", master)

    def candidates_of(net):
        if net in forced:
            target = forced[net]
            return [] if (net, target) in refused else [(0, 0, target)]
        if net in walk_through:
            return []
        found = [c for c in by_signature.get(signature(new_extra, new_sim, net), []) if (net, c[2]) not in refused]
        key = new.source_key(net)
        driver = new.driver.get(net)
        kind = family(new.master(driver[0])) if driver and driver[0] else None

        def rank(candidate):
            other = old.driver[candidate[2]][0]
            twin = kind is not None and other is not None and family(old.master(other)) == kind
            same = key is not None and key == old.source_key(candidate[2])
            return (not same, not twin) + candidate
        return sorted(found, key=rank)

    def regroup(groups):
        def example_word(key):
            word = source_word(key) & ((1 << len(examples)) - 1)
            for position, example in enumerate(examples):
                if key in example:
                    word = (word & ~(1 << position)) | (int(example[key]) << position)
            return word
        old_values = Simulator(old, len(examples), example_word, old_sim.order).value
        new_values = Simulator(new, len(examples), example_word, new_sim.order).value
        regrouped = {}
        for members in groups.values():
            for member in members:
                regrouped.setdefault(signature(old_values, old_sim, member[2]), []).append(member)
        return regrouped, old_values, new_values

    refused = set()
    suspects = set()
    forced = {}
    found_late = []
    failures = {}
    walk_through = set()
    work = arguments.work
    os.makedirs(work, exist_ok=True)

    # With --resume the refusals and counterexamples of an earlier run on the
    # same inputs and options are taken up again. Every pair is still proved,
    # but the patch can differ from a fresh run's, so make never resumes.
    digest = hashlib.sha256()
    digest.update(repr((arguments.jobs, arguments.reuse, arguments.proof_timeout)).encode())
    for path in [arguments.old, arguments.new] + arguments.liberty:
        with open(path, "rb") as source:
            digest.update(source.read())
    inputs_key = digest.hexdigest()
    cache_path = os.path.join(work, "proof_state.pickle")
    if arguments.resume and os.path.exists(cache_path):
        with open(cache_path, "rb") as source:
            state = pickle.load(source)
        if state[0] == inputs_key:
            refused, failures, walk_through, forced, suspects, found_late, changed, examples = state[1:]
            by_signature, old_extra, new_extra = regroup(by_signature)
            print(f"took up {len(refused)} refused pairs, {len(suspects)} proved endpoints and "
                  f"{len(examples)} counterexamples from an earlier run on the same inputs")
    for attempt in range(40):
        mapping = {}
        copies = []
        copied = set()
        stack = [new_ends[k] for k in changed + fresh] + [new_ends[k] for k in sorted(suspects)]
        while stack:
            net = stack.pop()
            if net in mapping:
                continue
            driver = new.driver.get(net)
            candidates = candidates_of(net)
            if candidates:
                mapping[net] = ("old", candidates[0][2])
                continue
            if driver is None:
                fail(f"new net {net} has no driver and no counterpart")
            name = driver[0]
            if name is None:
                fail(f"port {driver[1]} of the new netlist has no counterpart")
            if new.kind[name] != "logic" and name not in added:
                fail(f"output {driver[1]} of {name} has no counterpart in the routed netlist")
            mapping[net] = ("new", f"eco_{clean(net)}")
            if name not in copied:
                copied.add(name)
                copies.append(name)
                for p, i, n, d in new.pin_nets(name):
                    if d == "input" and not (name in added and p in cells[new.master(name)].clock_pins):
                        stack.append(n)

        boundary = [n for n, (side, target) in mapping.items() if side == "old"]
        proof_roots = boundary
        pairs = []
        for net in cone_nets(new, proof_roots):
            candidates = candidates_of(net)
            if not candidates:
                continue
            target = mapping[net][1] if net in mapping else candidates[0][2]
            key = new.source_key(net)
            if key is not None and key[0] != "undriven" and key == old.source_key(target):
                continue
            pairs.append((net, target))
        started = time.time()
        verdicts = prove_pairs(old, new, pairs, work, arguments.proof_timeout, jobs=arguments.jobs)
        bad = [(p, v) for p, v in zip(pairs, verdicts) if v != "unsat"]
        print(f"pass {attempt + 1}: {len(boundary)} boundary nets, {len(pairs)} pairs in their cones, "
              f"{len(pairs) - len(bad)} proved equal, {sum(v == 'sat' for p, v in bad)} different, "
              f"{sum(v == 'unknown' for p, v in bad)} undecided, {time.time() - started:.1f} s")
        with open(os.path.join(work, f"refused_{attempt + 1}.txt"), "w") as target:
            for (net, partner), verdict in bad:
                new_driver = new.driver.get(net, (None,))[0]
                old_driver = old.driver.get(partner, (None,))[0]
                target.write(f"{verdict}\t{net}\t{new.master(new_driver) if new_driver else '-'}\t"
                             f"{partner}\t{old.master(old_driver) if old_driver else '-'}\n")
        # Endpoints that the copied cells reach are proved against their old
        # nets, which finds the changes that random patterns missed.
        if not bad:
            reached = set()
            stack = [net for net, (side, target) in mapping.items() if side == "new"]
            while stack:
                net = stack.pop()
                if net in reached:
                    continue
                reached.add(net)
                for load, pin, index in new.loads.get(net, []):
                    if load is not None and new.kind[load] == "logic":
                        stack.extend(n for p, i, n, d in new.pin_nets(load) if d == "output")
            fresh_suspects = [k for k in new_ends if k in old_ends and k not in changed and k not in suspects
                              and new_ends[k] in reached]
            if not fresh_suspects:
                proved = len(pairs)
                break
            for key in fresh_suspects:
                suspects.add(key)
                forced.setdefault(new_ends[key], old_ends[key])
            print(f"        {len(fresh_suspects)} endpoints that the copied cells reach join the proof")
            continue
        # A pair fails for itself only where no pair below it failed, since
        # the others rest on a partner that may be wrong.
        failed = {net for (net, target), verdict in bad}
        tainted = set()
        for net in cone_nets(new, proof_roots):
            if new.source_key(net) is not None:
                continue
            if any(n in failed or n in tainted for n in logic_inputs(new, net)):
                tainted.add(net)
        genuine = [pair for pair, verdict in bad if pair[0] not in tainted]
        print(f"        {len(genuine)} of them fail for themselves")

        # A suspect endpoint whose own pair fails has changed; one that no
        # proof decides is taken as changed too.
        for (net, target), verdict in bad:
            if (net, target) in genuine and forced.get(net) == target:
                del forced[net]
                for key in sorted(suspects):
                    if new_ends[key] == net:
                        suspects.discard(key)
                        changed.append(key)
                        found_late.append((key, verdict))
        refused.update(genuine)

        # A net refused twice is mostly constant, and its class holds many
        # such nets; it is copied rather than tried against each of them.
        for net, target in genuine:
            failures[net] = failures.get(net, 0) + 1
            if failures[net] >= 2:
                walk_through.add(net)

        # Counterexamples of those pairs join the signatures, which splits
        # the classes that random patterns left together.
        found = prove_pairs(old, new, genuine[:64], work, arguments.proof_timeout, values=True, jobs=arguments.jobs) if genuine else []
        examples.extend(found)
        if found:
            by_signature, old_extra, new_extra = regroup(by_signature)
            print(f"        {len(examples)} counterexamples in the signatures")
    else:
        fail("pairs still unproved after 40 passes")

    with open(cache_path, "wb") as target:
        pickle.dump((inputs_key, refused, failures, walk_through, forced, suspects, found_late, changed, examples), target)

    changed_registers = sorted({k[1] for k in changed if k[0] == "pin"})

    # Old pins that take new nets
    reconnect = []
    for key in changed:
        target = mapping[new_ends[key]]
        if key[0] == "port":
            reconnect.append(("port", key[1], target))
        else:
            reconnect.append(("pin", key[1], key[2], key[3], target))

    # Dead cells of the routed netlist, swept from the pins that lose their
    # nets and from the removed registers
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    for item in reconnect:
        if item[0] == "pin":
            net = old.netlist.pin_nets(item[1], item[2])[item[3]]
        else:
            net = old.netlist.net(item[1])
        load_count[net] -= 1
        if item[-1][0] == "old":
            load_count[item[-1][1]] = load_count.get(item[-1][1], 0) + 1
    for name in copies:
        for p, i, n, d in new.pin_nets(name):
            if d == "input" and mapping.get(n, ("new",))[0] == "old":
                target = mapping[n][1]
                load_count[target] = load_count.get(target, 0) + 1
    dead = set()
    queue = []
    for name in removed:
        dead.add(name)
        queue.append(name)
    # A removed register's chain successor takes its scan input, so the net
    # that reached that SI, directly or through buffers and inverters,
    # loses it.
    def chain_net(net, depth=0):
        for load, pin, _ in old.loads.get(net, []):
            if load and (pin == "SI" or (load.startswith("u_scan_out_gate_") and pin == "A")):
                return net
        if depth < 6:
            for load, pin, _ in old.loads.get(net, []):
                if load and old.kind.get(load) == "logic" and re.match(r"^(BUF|INV|HB)", old.master(load)):
                    output = [n for p, i, n, d in old.pin_nets(load) if d == "output"][0]
                    found = chain_net(output, depth + 1)
                    if found:
                        return found
        return None

    chain_bridges = []
    queue_nets = [n for item in reconnect for n in ([old.netlist.pin_nets(item[1], item[2])[item[3]]] if item[0] == "pin" else [])]
    for name in removed:
        output = old.netlist.pin_nets(name, "QN")[0]
        last = chain_net(output)
        if last is None:
            fail(f"removed register {name} is on no scan chain")
        load_count[last] -= 1
        queue_nets.append(last)
        chain_bridges.append(name)
    for name in removed:
        queue_nets += [n for p, i, n, d in old.pin_nets(name) if d == "input" and p not in SCAN_PINS]
        for p, i, n, d in old.pin_nets(name):
            if d == "input" and p not in SCAN_PINS and p not in cells[old.master(name)].clock_pins:
                load_count[n] -= 1
    while queue_nets:
        net = queue_nets.pop()
        if load_count.get(net, 0) > 0 or net in clock_nets or old.ports.get(net) == "output":
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] is None or driver[0] in dead or old.kind[driver[0]] != "logic":
            continue
        name = driver[0]
        outputs = [n for p, i, n, d in old.pin_nets(name) if d == "output"]
        if any(load_count.get(n, 0) > 0 for n in outputs):
            continue
        dead.add(name)
        for p, i, n, d in old.pin_nets(name):
            if d == "input":
                load_count[n] -= 1
                queue_nets.append(n)
    # A removed register whose output still reaches live cells feeds them
    # only where they cannot matter: those cells end at boundary nets, which
    # are proved equal to nets of the new netlist, where the register is
    # gone. Its output net is then tied low.
    ties = []
    for name in removed:
        for p, i, n, d in old.pin_nets(name):
            if d == "output" and load_count.get(n, 0) > 0:
                ties.append(n)

    # Dead cells of the routed netlist are used again where the new cone has
    # a cell of the same function in the same place of its structure, from
    # each changed endpoint back. Such a cell keeps its place and output net
    # and has only the inputs that differ connected anew.
    copied_set = set(copies)
    reuse = {}
    claimed = set()

    def inputs_of(design, name):
        return {p: n for p, i, n, d in design.pin_nets(name) if d == "input"}

    def outputs_of(design, name):
        return {p: n for p, i, n, d in design.pin_nets(name) if d == "output"}

    def match(new_cell, old_cell):
        stack = [(new_cell, old_cell)]
        while stack:
            n, o = stack.pop()
            if n in reuse or o in claimed or n not in copied_set or n in added:
                continue
            if o not in dead or o in removed or old.kind.get(o) != "logic":
                continue
            if family(new.master(n)) != family(old.master(o)):
                # Repair and hold buffers of the old cone are looked through.
                if re.match(r"^(BUF|HB)", old.master(o)):
                    below = old.driver.get(list(inputs_of(old, o).values())[0])
                    if below is not None and below[0] is not None:
                        stack.append((n, below[0]))
                continue
            new_inputs = inputs_of(new, n)
            old_inputs = inputs_of(old, o)
            if set(new_inputs) != set(old_inputs) or set(outputs_of(new, n)) != set(outputs_of(old, o)):
                continue
            reuse[n] = o
            claimed.add(o)
            for pin, net in new_inputs.items():
                if mapping[net][0] == "new":
                    below = old.driver.get(old_inputs[pin])
                    if below is not None and below[0] is not None:
                        stack.append((new.driver[net][0], below[0]))

    for key in changed if arguments.reuse else []:
        new_net = new_ends[key]
        old_net = old_ends[key]
        if mapping[new_net][0] == "new" and old.driver.get(old_net, (None,))[0] is not None:
            match(new.driver[new_net][0], old.driver[old_net][0])

    def real(net):
        side, target = mapping[net]
        if side == "old":
            return target
        driver, pin, _ = new.driver[net]
        if driver in reuse:
            return outputs_of(old, reuse[driver])[pin]
        return target

    # Edits, and the pins of every net they touch
    net_pins = {}

    def pins(net):
        if net not in net_pins:
            found = set()
            if net in old.driver:
                found.add(old.driver[net])
            found.update(old.loads.get(net, []))
            net_pins[net] = found
        return net_pins[net]

    def move(instance, pin, index, old_net, new_net):
        if old_net is not None:
            pins(old_net).discard((instance, pin, index))
        pins(new_net).add((instance, pin, index))

    removed_cells = sorted(dead - claimed)
    for name in removed_cells:
        for p, i, n, d in old.pin_nets(name):
            pins(n).discard((name, p, i))
    for name in removed:
        scan_in = old.netlist.pin_nets(name, "SI")[0]
        last = chain_net(old.netlist.pin_nets(name, "QN")[0])
        for load, pin, index in list(pins(last)):
            if load and (pin == "SI" or (load.startswith("u_scan_out_gate_") and pin == "A")):
                move(load, pin, index, last, scan_in)

    edits = []
    new_cells = [n for n in copies if n not in reuse]
    for name in new_cells:
        instance = name if name in added else f"eco_{clean(name)}"
        for p, i, n, d in new.pin_nets(name):
            if name in added and p in cells[new.master(name)].clock_pins:
                continue
            if d in ("input", "output") and n in mapping:
                edits.append((instance, p, real(n)))
                move(instance, p, 0, None, real(n))
    for name, old_name in reuse.items():
        old_inputs = inputs_of(old, old_name)
        for pin, net in inputs_of(new, name).items():
            if real(net) != old_inputs[pin]:
                edits.append((old_name, pin, real(net)))
                move(old_name, pin, 0, old_inputs[pin], real(net))
    for number, net in enumerate(ties):
        edits.append((f"eco_tie_{number}", "L", net))
        move(f"eco_tie_{number}", "L", 0, None, net)
    for key in changed:
        desired = real(new_ends[key])
        if key[0] == "port":
            if desired != old_ends[key]:
                fail(f"output port {key[1]} would need another driver")
            continue
        current = old_ends[key]
        if desired != current:
            # A bus pin's bits are listed from its most significant one.
            width = len(old.netlist.instances[key[1]][1][key[2]])
            pin = key[2] if width == 1 else f"{key[2]}[{width - 1 - key[3]}]"
            edits.append((key[1], pin, desired))
            move(key[1], key[2], key[3], current, desired)

    new_nets = sorted({real(n) for n, (side, target) in mapping.items()
                       if side == "new" and new.driver[n][0] not in reuse})
    removed_nets = sorted(n for n, found in net_pins.items()
                          if not found and n not in new_nets and not old.ports.get(n))
    touched_old = {n for n, found in net_pins.items() if n not in new_nets and n not in removed_nets
                   and found != (({old.driver[n]} if n in old.driver else set()) | set(old.loads.get(n, [])))}

    # Patch file
    with open(arguments.out, "w") as target:
        target.write("# ECO patch: routed netlist to the new synthesized netlist\n")
        target.write(f"# old {arguments.old}\n# new {arguments.new}\n")
        for name in sorted(set(chain_bridges)):
            target.write(f"bridge {name}\n")
        for name in removed_cells:
            target.write(f"remove {name}\n")
        for net in new_nets:
            target.write(f"net {net}\n")
        for name in new_cells:
            if name in added:
                clock = [new_clock[(name, p)] for p in cells[new.master(name)].clock_pins if (name, p) in new_clock]
                target.write(f"register {name} {new.master(name)} {clock[0]}\n")
            else:
                target.write(f"cell eco_{clean(name)} {new.master(name)}\n")
        for number, net in enumerate(ties):
            target.write(f"cell eco_tie_{number} TIELOx1_ASAP7_75t_R\n")
        for instance, pin, net in edits:
            target.write(f"connect {instance} {pin} {net}\n")
        for net in removed_nets:
            target.write(f"delete_net {net}\n")

    # Counts
    added_cells = len(new_cells) + len(ties)
    print()
    print("ECO patch")
    print(f"  registers changed         {len(changed_registers):6d}")
    print(f"  registers added           {len(added):6d}")
    print(f"  registers removed         {len(removed):6d}")
    print(f"  endpoints changed         {len(changed):6d}")
    print(f"  boundary nets             {len(boundary):6d}")
    print(f"  pairs proved equal        {proved:6d}")
    print(f"  reached endpoints proved unchanged {len(suspects):4d}")
    print(f"  changes found by proof    {len(found_late):6d}")
    print(f"  cells of the new cones    {len(copies):6d}")
    print(f"  dead cells used again     {len(reuse):6d}")
    print(f"  cells to add              {added_cells:6d}")
    print(f"  cells to remove           {len(removed_cells):6d}")
    print(f"  new nets                  {len(new_nets):6d}")
    print(f"  existing nets with other pins {len(touched_old):6d}")
    print(f"  nets removed              {len(removed_nets):6d}")
    print(f"  removed register outputs tied low {len(ties):3d}")
    for name in changed_registers:
        print(f"  changed  {name}")
    for name in added:
        print(f"  added    {name} on {new_clock.get((name, 'CLK'))}")
    for name in removed:
        print(f"  removed  {name}")


if __name__ == "__main__":
    main()
