#!/usr/bin/env python3
"""Registers whose next-state logic differs between the signed-off lane
database and the netlist of the patched RTL, and the plan that copies their
new cones into the database.

Nets are compared by structural signature: cells by truth table, buffers
transparent, inverter pairs cancelled, swappable pins sorted, down to
registers, ports and macro pins matched by name (registers that synthesis
named by number only, by function). Cones whose signatures
differ are simulated on random values, and those that agree there go to
ABC's cec. Only a cone that cec proves equal counts as unchanged.
"""

import argparse
import fnmatch
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

PATTERNS = 4096


# liberty

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class LibCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.ff = None
        self.sequential = False
        self.clock_gate = False


def read_liberty(paths, wanted):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|ff|latch|statetable|bus)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"^\s*(direction|function|next_state|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        stack = []
        cell = None
        pin = None
        with open_text(path) as stream:
            for line in stream:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    name = name.strip().strip('"')
                    if kind == "cell":
                        cell = None
                        if name in wanted and name not in cells:
                            cell = cells[name] = LibCell(name)
                    elif cell is not None and kind in ("pin", "bus"):
                        pin = name
                    elif cell is not None and kind == "ff":
                        cell.sequential = True
                        cell.ff = [part.strip() for part in name.split(",")]
                    elif cell is not None and kind in ("latch", "statetable"):
                        cell.sequential = True
                    stack.append(kind)
                    depth_change = line.count("{") - 1 - line.count("}")
                else:
                    depth_change = line.count("{") - line.count("}")
                    match = attribute.match(line)
                    if match and cell is not None:
                        key, value = match.groups()
                        top = stack[-1] if stack else ""
                        if key == "direction" and top in ("pin", "bus"):
                            cell.directions[pin] = value.strip()
                        elif key == "function" and top == "pin":
                            cell.functions[pin] = value.strip()
                        elif key == "next_state" and top == "ff":
                            cell.ff.append(value.strip())
                        elif key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                            cell.sequential = True
                for _ in range(max(0, -depth_change)):
                    if stack:
                        kind = stack.pop()
                        if kind in ("pin", "bus"):
                            pin = None
                for _ in range(max(0, depth_change)):
                    stack.append("")
    return cells


# Boolean functions, compiled to Python expressions on integers used as
# bit vectors; mask M stands for all ones.

def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&|+^]", text)
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            result = "(M ^ %s)" % factor()
        elif token == "(":
            result = expression()
            if take() != ")":
                raise ValueError("unbalanced function " + text)
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            if token not in names:
                names.append(token)
            result = "v[%d]" % names.index(token)
        while peek() == "'":
            take()
            result = "(M ^ %s)" % result
        return result

    def xor_term():
        result = factor()
        while peek() == "^":
            take()
            result = "(%s ^ %s)" % (result, factor())
        return result

    def and_term():
        result = xor_term()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = "(%s & %s)" % (result, xor_term())
        return result

    def expression():
        result = and_term()
        while peek() in ("+", "|"):
            take()
            result = "(%s | %s)" % (result, and_term())
        return result

    body = expression()
    if position != len(tokens):
        raise ValueError("unparsed function " + text)
    return names, eval("lambda v, M: " + body)


def truth_table(evaluate, count):
    rows = 1 << count
    mask = (1 << rows) - 1
    values = []
    for index in range(count):
        pattern = 0
        for row in range(rows):
            if (row >> index) & 1:
                pattern |= 1 << row
        values.append(pattern)
    return evaluate(values, mask) & mask


def symmetric_groups(evaluate, count, table):
    parent = list(range(count))

    def find(item):
        while parent[item] != item:
            item = parent[item]
        return item

    rows = 1 << count
    mask = (1 << rows) - 1
    base = []
    for index in range(count):
        pattern = 0
        for row in range(rows):
            if (row >> index) & 1:
                pattern |= 1 << row
        base.append(pattern)
    for first in range(count):
        for second in range(first + 1, count):
            swapped = list(base)
            swapped[first], swapped[second] = swapped[second], swapped[first]
            if evaluate(swapped, mask) & mask == table:
                parent[find(second)] = find(first)
    return [find(index) for index in range(count)]


# netlists

class Netlist:
    def __init__(self, path, tag):
        self.tag = tag
        self.libs = []
        self.ports = {}
        self.insts = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        inst = None
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "lib":
                    self.libs.append(fields[1])
                elif kind == "port":
                    name, direction, net = fields[1:4]
                    self.ports[name] = (direction, net)
                    if net != "-":
                        if direction == "INPUT":
                            self.drivers[net] = ("port", name)
                        else:
                            self.loads[net].append(("port", name, None))
                elif kind == "inst":
                    name, master, flags, x, y, status = fields[1:7]
                    inst = {"name": name, "master": master, "flags": flags.split(","),
                            "x": int(x), "y": int(y), "status": status, "pins": {}}
                    self.insts[name] = inst
                elif kind == "pin":
                    pin, direction, net = fields[1:4]
                    inst["pins"][pin] = (direction, net)
                    if net != "-":
                        if direction == "OUTPUT":
                            self.drivers[net] = ("inst", inst["name"], pin)
                        else:
                            self.loads[net].append(("inst", inst["name"], pin))
                else:
                    raise ValueError("%s: unknown line %r" % (path, line))


REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
AUTO_NAME = re.compile(r"(^|/)_\d+_$")


class Signatures:
    """Interned signatures shared by both netlists, so that equal ids mean
    equal structure."""

    def __init__(self, cells):
        self.cells = cells
        self.ids = {}
        self.keys = []
        self.functions = {}
        self.evaluators = []
        self.pin_order = {}

    def intern(self, key):
        if key[0] == "inv":
            inner = self.keys[key[1]]
            if inner[0] == "inv":
                return inner[1]
            if inner[0] == "const":
                key = ("const", 1 - inner[1])
        if key not in self.ids:
            self.ids[key] = len(self.keys)
            self.keys.append(key)
        return self.ids[key]

    def function(self, master, pin):
        """Function of an output pin: ('buffer'|'inverter'|'const', ...) or
        ('gate', function id, input pins, symmetric groups)."""
        if (master, pin) in self.pin_order:
            return self.pin_order[(master, pin)]
        cell = self.cells[master]
        text = cell.functions.get(pin)
        if text is None:
            raise ValueError("%s/%s has no function" % (master, pin))
        names, evaluate = compile_function(text)
        inputs = sorted(names)
        order = [names.index(name) for name in inputs]

        def ordered(values, mask, evaluate=evaluate, order=order):
            arguments = [0] * len(order)
            for position, index in enumerate(order):
                arguments[index] = values[position]
            return evaluate(arguments, mask)

        table = truth_table(ordered, len(inputs))
        rows = 1 << len(inputs)
        if len(inputs) == 1 and table == 0b10:
            result = ("buffer", inputs)
        elif len(inputs) == 1 and table == 0b01:
            result = ("inverter", inputs)
        elif table == 0:
            result = ("const", 0)
        elif table == (1 << rows) - 1:
            result = ("const", 1)
        else:
            key = (len(inputs), table)
            if key not in self.functions:
                self.functions[key] = len(self.evaluators)
                self.evaluators.append(ordered)
            groups = symmetric_groups(ordered, len(inputs), table)
            result = ("gate", self.functions[key], inputs, groups)
        self.pin_order[(master, pin)] = result
        return result


class Model:
    """Cell kinds, register keys and net signatures of one netlist."""

    def __init__(self, netlist, signatures):
        self.netlist = netlist
        self.signatures = signatures
        self.cells = signatures.cells
        self.sig = {}
        self.registers = {}
        self.gates = {}
        self.register_key = {}
        for name, inst in netlist.insts.items():
            kind = self.kind(inst)
            inst["kind"] = kind
            if kind == "flop":
                key = REGISTER_SUFFIX.sub("", name)
                if key in self.registers:
                    raise ValueError("%s: register key %s is not unique" % (netlist.tag, key))
                self.registers[key] = name
                self.register_key[name] = key
        self.key_gates()

    def key_gates(self):
        self.gates = {}
        for name, inst in self.netlist.insts.items():
            if inst["kind"] == "clock_gate":
                key = "gate:" + self.gate_key(name)
                self.gates[key] = name
                self.register_key[name] = key

    def rekey(self, keys):
        """Give registers new keys (instance name to key), then key the
        gates again and drop the signatures that used the old ones."""
        for name, key in keys.items():
            del self.registers[self.register_key[name]]
        for name, key in keys.items():
            if key in self.registers:
                raise ValueError("%s: register key %s is not unique" % (self.netlist.tag, key))
            self.registers[key] = name
            self.register_key[name] = key
        self.key_gates()
        self.sig = {}

    def kind(self, inst):
        master = inst["master"]
        if "block" in inst["flags"]:
            return "macro"
        if master.startswith("TIEHI") or master.startswith("TIELO"):
            return "tie"
        cell = self.cells.get(master)
        if cell is None:
            raise ValueError("%s: no liberty cell %s" % (self.netlist.tag, master))
        if cell.clock_gate:
            return "clock_gate"
        if cell.sequential:
            if cell.ff is None or "D" not in cell.directions:
                raise ValueError("%s: sequential cell %s is neither a flop with D nor a clock gate" % (self.netlist.tag, master))
            return "flop"
        return "logic"

    def follow_clock(self, net, seen):
        """Registers clocked from a net, through buffers and inverters."""
        found = []
        for load in self.netlist.loads.get(net, []):
            if load[0] != "inst" or (net, load[1]) in seen:
                continue
            seen.add((net, load[1]))
            inst = self.netlist.insts[load[1]]
            if inst["kind"] == "flop" and load[2] == "CLK":
                found.append(self.register_key[inst["name"]])
            elif inst["kind"] == "logic":
                for pin, (direction, out) in inst["pins"].items():
                    if direction == "OUTPUT" and out != "-":
                        found += self.follow_clock(out, seen)
        return found

    # A clock gate is known by the first register that it clocks, since
    # synthesis names gates freely.
    def gate_key(self, name):
        inst = self.netlist.insts[name]
        out = inst["pins"].get("GCLK", ("", "-"))[1]
        registers = sorted(self.follow_clock(out, set())) if out != "-" else []
        return registers[0] if registers else name

    def flop_inverts(self, master, pin):
        cell = self.cells[master]
        state, complement = cell.ff[0], cell.ff[1]
        next_state = cell.ff[2] if len(cell.ff) > 2 else None
        names, evaluate = compile_function(next_state)
        values = [0b10 if name == "D" else 0 for name in names]
        inverted_state = (evaluate(values, 0b11) & 0b11) == 0b01
        function = cell.functions.get(pin, "")
        if function == state:
            return inverted_state
        if function == complement:
            return not inverted_state
        raise ValueError("%s/%s: output function %r" % (master, pin, function))

    def leaf(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return self.signatures.intern(("open", self.netlist.tag, net)), []
        if driver[0] == "port":
            return self.signatures.intern(("port", driver[1])), []
        _, name, pin = driver
        inst = self.netlist.insts[name]
        kind = inst["kind"]
        if kind == "macro":
            return self.signatures.intern(("macro", name, pin)), []
        if kind == "tie":
            return self.signatures.intern(("const", 1 if inst["master"].startswith("TIEHI") else 0)), []
        if kind == "flop":
            value = self.signatures.intern(("reg", self.register_key[name]))
            if self.flop_inverts(inst["master"], pin):
                value = self.signatures.intern(("inv", value))
            return value, []
        if kind == "clock_gate":
            return self.signatures.intern(("gclk", self.register_key[name])), []
        function = self.signatures.function(inst["master"], pin)
        if function[0] == "const":
            return self.signatures.intern(("const", function[1])), []
        return None, [inst["pins"].get(input_pin, ("", "-"))[1] for input_pin in function[1 if function[0] != "gate" else 2]]

    def signature(self, net):
        if net in self.sig:
            return self.sig[net]
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in self.sig:
                stack.pop()
                continue
            value, inputs = self.leaf(current) if current != "-" else (self.signatures.intern(("open", self.netlist.tag, "-")), [])
            if value is not None:
                self.sig[current] = value
                stack.pop()
                continue
            pending = [item for item in inputs if item not in self.sig]
            if pending and current not in active:
                active.add(current)
                for item in pending:
                    if item in active:
                        raise ValueError("%s: combinational loop through %s" % (self.netlist.tag, item))
                stack.extend(pending)
                continue
            if pending:
                raise ValueError("%s: combinational loop at %s" % (self.netlist.tag, current))
            active.discard(current)
            stack.pop()
            _, name, pin = self.netlist.drivers[current]
            function = self.signatures.function(self.netlist.insts[name]["master"], pin)
            children = [self.sig[item] for item in inputs]
            if function[0] == "buffer":
                value = children[0]
            elif function[0] == "inverter":
                value = self.signatures.intern(("inv", children[0]))
            else:
                groups = function[3]
                ordered = list(children)
                for group in set(groups):
                    positions = [index for index, owner in enumerate(groups) if owner == group]
                    values = sorted(children[index] for index in positions)
                    for index, item in zip(positions, values):
                        ordered[index] = item
                value = self.signatures.intern(("gate", function[1], tuple(ordered)))
            self.sig[current] = value
        return self.sig[net]

    def endpoints(self):
        """Next-state inputs of registers and clock gates, macro inputs and
        output ports, each with its net; and the clock of each register."""
        points = {}
        clocks = {}
        for name, inst in self.netlist.insts.items():
            kind = inst["kind"]
            if kind == "flop":
                key = self.register_key[name]
                points[("D", key)] = inst["pins"]["D"][1]
                clocks[key] = inst["pins"]["CLK"][1]
            elif kind == "clock_gate":
                key = self.register_key[name]
                points[("ENA", key)] = inst["pins"]["ENA"][1]
                clocks[key] = inst["pins"]["CLK"][1]
            elif kind == "macro":
                for pin, (direction, net) in inst["pins"].items():
                    if direction == "INPUT":
                        points[("macro", name, pin)] = net
        for name, (direction, net) in self.netlist.ports.items():
            if direction == "OUTPUT":
                points[("port", name)] = net
        return points, clocks


# Synthesis names some registers by number only (u_tx_gearbox/_7200_),
# and a change elsewhere in the lane shifts the numbers. Such registers are
# paired by function: each starts with the name of its module, takes the
# random-pattern values of its next-state cone with every numbered register
# read as its class, and the classes are refined until they stop splitting.
# A class of one register from each netlist is a pair, and the new register
# takes the key of the database's. The comparison below still checks, and
# proves, every pair.
def pair_numbered_registers(base_model, new_model, signatures):
    numbered = {}
    for model in (base_model, new_model):
        numbered[model] = sorted(name for key, name in model.registers.items() if AUTO_NAME.search(key))
    if not numbered[base_model] or not numbered[new_model]:
        return []
    new_model.rekey({name: "numbered:" + name for name in numbered[new_model]})
    base_model.rekey({name: "numbered:" + name for name in numbered[base_model]})
    classes = {}
    for model in (base_model, new_model):
        for name in numbered[model]:
            classes[(model, name)] = signatures.intern(("module", name.rsplit("/", 1)[0] if "/" in name else ""))
    count = len(set(classes.values()))
    for _ in range(len(classes)):
        refined = {}
        for model in (base_model, new_model):
            # a numbered register reads as its class, not its name
            leaf = model.leaf
            def class_leaf(net, model=model, leaf=leaf):
                driver = model.netlist.drivers.get(net)
                if driver is not None and driver[0] == "inst" and driver[1] in model.netlist.insts \
                        and (model, driver[1]) in classes:
                    inst = model.netlist.insts[driver[1]]
                    value = signatures.intern(("numbered", classes[(model, driver[1])]))
                    if model.flop_inverts(inst["master"], driver[2]):
                        value = signatures.intern(("inv", value))
                    return value, []
                return leaf(net)
            model.leaf = class_leaf
            for name in numbered[model]:
                refined[(model, name)] = model.signature(model.netlist.insts[name]["pins"]["D"][1])
            model.leaf = leaf
            model.sig = {}
        values = simulate(signatures, sorted(set(refined.values())), 1)
        classes = {item: signatures.intern(("class", classes[item], values[cone])) for item, cone in refined.items()}
        if len(set(classes.values())) == count:
            break
        count = len(set(classes.values()))
    members = defaultdict(lambda: ([], []))
    for (model, name), value in classes.items():
        members[value][0 if model is base_model else 1].append(name)
    pairs = sorted((found[0][0], found[1][0]) for found in members.values()
                   if len(found[0]) == 1 and len(found[1]) == 1)
    paired = {new: base for base, new in pairs}
    base_model.rekey({name: REGISTER_SUFFIX.sub("", name) for name in numbered[base_model]})
    new_model.rekey({name: paired.get(name, "numbered:" + name) for name in numbered[new_model]})
    return pairs


def simulate(signatures, roots, seed):
    """Values of signature ids on random leaves, PATTERNS at a time."""
    generator = random.Random(seed)
    mask = (1 << PATTERNS) - 1
    values = {}
    leaves = {}
    for root in roots:
        stack = [root]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = signatures.keys[current]
            if key[0] == "const":
                values[current] = mask if key[1] else 0
            elif key[0] == "inv":
                if key[1] not in values:
                    stack.append(key[1])
                    continue
                values[current] = mask ^ values[key[1]]
            elif key[0] == "gate":
                pending = [child for child in key[2] if child not in values]
                if pending:
                    stack.extend(pending)
                    continue
                values[current] = signatures.evaluators[key[1]]([values[child] for child in key[2]], mask) & mask
            else:
                if key not in leaves:
                    leaves[key] = generator.getrandbits(PATTERNS)
                values[current] = leaves[key]
            stack.pop()
    return values


def write_blif(signatures, path, roots):
    """The cones of the roots as one combinational BLIF model; every leaf
    is an input, named by its signature id in both models."""
    tables = {number: key for key, number in signatures.functions.items()}
    nodes = []
    seen = set()
    stack = list(roots)
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        nodes.append(current)
        key = signatures.keys[current]
        if key[0] == "inv":
            stack.append(key[1])
        elif key[0] == "gate":
            stack.extend(key[2])
    leaves = sorted(node for node in nodes if signatures.keys[node][0] not in ("inv", "gate", "const"))
    lines = [".model cones", ".inputs " + " ".join("n%d" % node for node in leaves),
             ".outputs " + " ".join("o%d" % index for index in range(len(roots)))]
    for node in nodes:
        key = signatures.keys[node]
        if key[0] == "const":
            lines.append(".names n%d" % node)
            if key[1]:
                lines.append("1")
        elif key[0] == "inv":
            lines += [".names n%d n%d" % (key[1], node), "0 1"]
        elif key[0] == "gate":
            count, table = tables[key[1]]
            lines.append(".names %s n%d" % (" ".join("n%d" % child for child in key[2]), node))
            for row in range(1 << count):
                if (table >> row) & 1:
                    lines.append("%s 1" % "".join(str((row >> index) & 1) for index in range(count)))
    for index, root in enumerate(roots):
        lines += [".names n%d o%d" % (root, index), "1 1"]
    lines.append(".end")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return leaves


def prove(signatures, pairs, work):
    """Indexes of the (base, new) signature pairs that ABC's cec does not
    prove equal. Failing outputs are dropped and the rest proved again."""
    remaining = list(range(len(pairs)))
    failed = []
    while remaining:
        leaves = set()
        for side, name in ((0, "base"), (1, "new")):
            leaves |= set(write_blif(signatures, "%s/cones_%s.blif" % (work, name), [pairs[index][side] for index in remaining]))
        # Both models need the same inputs, in the same order.
        for name in ("base", "new"):
            path = "%s/cones_%s.blif" % (work, name)
            with open(path) as stream:
                text = stream.read().split("\n")
            text[1] = ".inputs " + " ".join("n%d" % node for node in sorted(leaves))
            with open(path, "w") as stream:
                stream.write("\n".join(text))
        result = subprocess.run(["yosys-abc", "-c", "cec %s/cones_base.blif %s/cones_new.blif" % (work, work)],
                                capture_output=True, text=True, timeout=1800)
        output = result.stdout
        if "Networks are equivalent" in output:
            break
        match = re.search(r"Verification failed for at least \d+ outputs:\s*(.*)", output)
        if result.returncode != 0 or "NOT EQUIVALENT" not in output or not match:
            raise RuntimeError("cec gave no verdict:\n" + output + result.stderr)
        names = match.group(1).split()
        outputs = {int(name[1:]) for name in names if re.fullmatch(r"o\d+", name)}
        if not outputs:
            raise RuntimeError("cec named no failing output:\n" + output)
        failed += [remaining[index] for index in sorted(outputs)]
        remaining = [item for position, item in enumerate(remaining) if position not in outputs]
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="netlist of the signed-off database")
    parser.add_argument("new", help="netlist of the patched synthesis")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder for the proof's files")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that layout adds, not compared")
    arguments = parser.parse_args()

    base = Netlist(arguments.base, "base")
    new = Netlist(arguments.new, "new")
    masters = {inst["master"] for netlist in (base, new) for inst in netlist.insts.values()}
    cells = read_liberty(base.libs, masters)
    signatures = Signatures(cells)
    base_model = Model(base, signatures)
    new_model = Model(new, signatures)
    report = []
    errors = []
    pairs = pair_numbered_registers(base_model, new_model, signatures)

    # compare
    base_points, base_clocks = base_model.endpoints()
    new_points, new_clocks = new_model.endpoints()
    same = []
    restructured = []
    changed = []
    candidates = []
    for points in (base_points, new_points):
        for key in list(points):
            if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.inserted):
                del points[key]
    for key in sorted(set(base_points) | set(new_points)):
        if key not in base_points or key not in new_points:
            continue
        if base_model.signature(base_points[key]) == new_model.signature(new_points[key]):
            same.append(key)
        else:
            candidates.append(key)
    roots = [base_model.sig[base_points[key]] for key in candidates] + [new_model.sig[new_points[key]] for key in candidates]
    values = simulate(signatures, roots, 1)
    equal = []
    for key in candidates:
        if values[base_model.sig[base_points[key]]] == values[new_model.sig[new_points[key]]]:
            equal.append(key)
        else:
            changed.append(key)
    os.makedirs(arguments.work, exist_ok=True)
    unproved = prove(signatures, [(base_model.sig[base_points[key]], new_model.sig[new_points[key]]) for key in equal],
                     arguments.work)
    for position, key in enumerate(equal):
        if position in unproved:
            changed.append(key)
        else:
            restructured.append(key)
    changed.sort()

    # Registers that the change adds or removes are scan flops in the
    # chains: an added one becomes the scan twin of its master and joins a
    # chain next to a register of the same clock, and a removed one leaves
    # its chain closed behind it.
    added = sorted(key for key in new_points if key not in base_points)
    removed = sorted(key for key in base_points if key not in new_points)
    added_flops = [key for key in added if key[0] == "D"]
    removed_flops = [key for key in removed if key[0] == "D"]
    for key in added + removed:
        if key[0] != "D":
            errors.append("%s %s: clock gates, macro pins and ports must match by name" %
                          ("added" if key in added else "removed", " ".join(key)))

    for key in sorted(set(base_clocks) & set(new_clocks)):
        if base_model.signature(base_clocks[key]) != new_model.signature(new_clocks[key]):
            errors.append("clock of %s differs" % key)

    # The cells of the database that the new cones may use: every driven
    # net, inside the core before a port's own net, nearest its source.
    # Spare cells' outputs are not offered.
    index = {}
    ranked = []
    for net, driver in base.drivers.items():
        if driver[0] == "inst":
            inst = base.insts[driver[1]]
            if "dont_touch" in inst["flags"]:
                continue
            buffered = inst["kind"] == "logic" and signatures.function(inst["master"], driver[2])[0] == "buffer"
        else:
            buffered = False
        on_port = any(load[0] == "port" for load in base.loads.get(net, [])) or driver[0] == "port"
        ranked.append(((on_port, buffered, net), base_model.signature(net), net))
    for _, value, net in sorted(ranked):
        if signatures.keys[value][0] != "const":
            index.setdefault(value, net)

    # copy the changed cones
    numbers = [int(match.group(1)) for name in list(base.insts) + list(base.drivers)
               for match in [re.search(r"eco_(\d+)$", name)] if match]
    counter = max(numbers, default=0)
    plan = []
    copied = {}
    new_cells = defaultdict(int)
    reused = set()

    for key in added_flops:
        name = new_model.registers[key[1]]
        inst = new.insts[name]
        match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", inst["master"])
        clock = new_model.signature(new_clocks[key[1]])
        peers = [base_model.registers[other] for other in sorted(base_clocks)
                 if other in base_model.registers and ("D", other) not in removed
                 and base_model.signature(base_clocks[other]) == clock
                 and "SI" in base.insts[base_model.registers[other]]["pins"]]
        if not match or not peers:
            errors.append("added register %s: %s" % (name, "no scan twin for " + inst["master"] if not match
                                                     else "no scan flop in the database has its clock"))
            continue
        plan.append("flop\t%s\tSDFHx%s_ASAP7_75t_%s" % (name, match.group(1), match.group(2)))
        net = inst["pins"]["QN"][1]
        if net != "-":
            plan += ["net\t%s_QN" % name, "pin\t%s\tQN\t%s_QN" % (name, name)]
            index[new_model.signature(net)] = name + "_QN"
        plan.append("peers\t%s\t%s" % (name, "\t".join(peers)))
        base_model.registers[key[1]] = name
        changed.append(key)
    for key in removed_flops:
        plan.append("unflop\t%s" % base_model.registers[key[1]])

    def fresh(prefix):
        nonlocal counter
        counter += 1
        return "%seco_%d" % (prefix, counter)

    def map_net(net):
        value = new_model.signature(net)
        if value in index:
            reused.add(index[value])
            return index[value]
        if net in copied:
            return copied[net]
        driver = new.drivers.get(net)
        if driver is None or driver[0] == "port":
            raise ValueError("new net %s has no driver in the database" % net)
        inst = new.insts[driver[1]]
        if inst["kind"] not in ("logic", "tie"):
            raise ValueError("new net %s comes from %s %s, which the database lacks" % (net, inst["kind"], inst["name"]))
        if inst["kind"] == "logic":
            function = signatures.function(inst["master"], driver[2])
            if function[0] == "buffer":
                return map_net(inst["pins"][function[1][0]][1])
        prefix = inst["name"][:inst["name"].rfind("/") + 1]
        name = fresh(prefix)
        lines = ["cell\t%s\t%s" % (name, inst["master"])]
        new_cells[inst["master"]] += 1
        for pin, (direction, pin_net) in sorted(inst["pins"].items()):
            if direction == "OUTPUT" and pin_net != "-":
                copied[pin_net] = name + "_" + pin
                index[new_model.signature(pin_net)] = copied[pin_net]
                lines.append("net\t%s" % copied[pin_net])
                lines.append("pin\t%s\t%s\t%s" % (name, pin, copied[pin_net]))
        for pin, (direction, pin_net) in sorted(inst["pins"].items()):
            if direction != "OUTPUT" and pin_net != "-":
                lines.append("pin\t%s\t%s\t%s" % (name, pin, map_net(pin_net)))
        plan.extend(lines)
        return copied[net]

    rewired = []
    for key in changed:
        try:
            target = map_net(new_points[key])
        except ValueError as error:
            errors.append(str(error))
            continue
        if key[0] == "D":
            plan.append("connect\t%s\tD\t%s" % (base_model.registers[key[1]], target))
        elif key[0] == "ENA":
            plan.append("connect\t%s\tENA\t%s" % (base_model.gates[key[1]], target))
        elif key[0] == "macro":
            plan.append("connect\t%s\t%s\t%s" % (key[1], key[2], target))
        else:
            plan.append("port\t%s\t%s" % (key[1], target))
        rewired.append((key, base_points.get(key, "-"), target))

    # report
    report.append("numbered registers paired by function: %d" % len(pairs))
    for base_name, new_name in pairs:
        report.append("  paired %s with %s" % (new_name, base_name))
    report.append("endpoints compared: %d" % len(set(base_points) & set(new_points)))
    report.append("same structure: %d" % len(same))
    report.append("restructured, proved equal: %d" % len(restructured))
    for key in restructured:
        report.append("  restructured %s" % " ".join(key))
    report.append("changed: %d (%d of them equal on %d random patterns but not proved)" % (len(changed), len(unproved), PATTERNS))
    for key, old, target in rewired:
        report.append("  changed %s: %s -> %s" % (" ".join(key), old, target))
    report.append("registers added: %d" % len(added_flops))
    for key in added_flops:
        report.append("  added %s" % key[1])
    report.append("registers removed: %d" % len(removed_flops))
    for key in removed_flops:
        report.append("  removed %s" % key[1])
    report.append("cells added: %d" % sum(new_cells.values()))
    for master, count in sorted(new_cells.items()):
        report.append("  %s %d" % (master, count))
    report.append("database nets reused as cone inputs: %d" % len(reused))
    for error in errors:
        report.append("FAIL: " + error)
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))
    if errors:
        sys.exit(1)
    with open(arguments.plan, "w") as stream:
        stream.write("\n".join(plan) + ("\n" if plan else ""))


if __name__ == "__main__":
    main()
