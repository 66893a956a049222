#!/usr/bin/env python3
"""Cones of a functional ECO, from the synthesis netlists before and after an RTL change.

    eco_cones.py --old OLD.v --new NEW.v --lef LEF ... --plan PLAN.tcl --report REPORT.txt

Every register input, output port and partition or macro input of the new netlist is an endpoint. Its cone is the
logic behind it back to registers, ports, partition and macro outputs and tie cells. An endpoint is changed when
its cone differs in structure from the one of the same name in the old netlist, or when the old netlist lacks it.
Registers, partitions and macros keep their names between the two syntheses; gates and nets do not, so a cone is
compared by the masters, pins and leaves that make it up.

The plan lists, for the router's ECO stage, the new registers, the gates of every changed cone and how their pins
join: to a net of the plan, or to a leaf that the stage finds in the routed database by instance and pin or port.
"""

import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)")
TIE = re.compile(r"^TIE(HI|LO)x")
CLOCK_GATE = re.compile(r"^ICG")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CLOCK_PINS = ("CLK",)
BUFFER = re.compile(r"^(BUFx|HB[0-9])")
INVERTER = re.compile(r"^INVx")


class Netlist:
    def __init__(self):
        self.module = ""
        self.inputs = set()
        self.outputs = set()
        self.cells = {}                 # name -> (master, {pin: net})
        self.driver = {}                # net -> (cell, pin)
        self.readers = {}               # net -> [(cell, pin)]


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:]")
    return pattern.findall(text)


def read_netlist(path, masters):
    with open(path) as handle:
        tokens = tokens_of(handle.read())
    netlist = Netlist()
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        part = tokens[position:end]
        position = end + 1
        return part

    widths = {}
    while position < len(tokens) and tokens[position] != "endmodule":
        part = statement()
        if not part:
            continue
        keyword = part[0]
        if keyword == "module":
            netlist.module = part[1]
        elif keyword in ("input", "output", "wire"):
            names, width = part[1:], None
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in [item for item in names if item != ","]:
                bits = [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)] if width else [name]
                widths[name] = width
                if keyword == "input":
                    netlist.inputs.update(bits)
                elif keyword == "output":
                    netlist.outputs.update(bits)
        elif keyword == "endmodule":
            break
        elif keyword == "assign":
            raise ValueError(f"{path}: assign statements are not handled ({' '.join(part[:8])})")
        else:
            read_cell(netlist, part, masters, path)
    return netlist


def net_bits(expression):
    """Nets of a connection expression, most significant first."""
    items = [item for item in expression if item not in ("{", "}", ",")]
    nets = []
    index = 0
    while index < len(items):
        name = items[index]
        if index + 1 < len(items) and items[index + 1] == "[":
            nets.append(f"{name}[{items[index + 2]}]")
            index += 4
        else:
            nets.append(name)
            index += 1
    return [unescape(net) for net in nets]


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_cell(netlist, part, masters, path):
    master, name = part[0], unescape(part[1])
    if part[2] != "(":
        raise ValueError(f"{path}: cannot read the statement of {name}")
    if master not in masters:
        raise ValueError(f"{path}: no LEF for master {master} of {name}")
    pins = {}
    position = 3
    while position < len(part) - 1:
        if part[position] == ",":
            position += 1
            continue
        if part[position] != ".":
            raise ValueError(f"{path}: cannot read a pin of {name} at '{part[position]}'")
        pin = part[position + 1]
        depth, start = 0, position + 2
        end = start
        while True:
            if part[end] == "(":
                depth += 1
            elif part[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        nets = net_bits(part[start + 1:end])
        position = end + 1
        lef_pins = masters[master].pins
        if len(nets) == 1 and pin in lef_pins:
            pins[pin] = nets[0]
        else:
            for offset, net in enumerate(nets):
                bit = len(nets) - 1 - offset
                if f"{pin}[{bit}]" not in lef_pins:
                    raise ValueError(f"{path}: master {master} has no pin {pin}[{bit}]")
                pins[f"{pin}[{bit}]"] = net
    netlist.cells[name] = (master, pins)
    for pin, net in pins.items():
        direction = masters[master].pins[pin][0]
        if direction == "OUTPUT":
            if net in netlist.driver:
                raise ValueError(f"{path}: net {net} has two drivers")
            netlist.driver[net] = (name, pin)
        else:
            netlist.readers.setdefault(net, []).append((name, pin))


def is_leaf_cell(master):
    return bool(FLOP.match(master) or CLOCK_GATE.match(master) or not STANDARD_CELL.search(master))


class Cones:
    """Structural keys of nets: a gate's net by its master and the keys of its inputs, a leaf by its name."""

    def __init__(self, netlist, masters, shared=None):
        self.netlist = netlist
        self.masters = masters
        self.keys = {}
        self.inverted = {} if shared is None else shared.inverted
        self.reuse = {}                 # key -> net of the other netlist with that structure

    def leaf(self, net):
        if net in self.netlist.inputs or net not in self.netlist.driver:
            return ("port", net) if net in self.netlist.inputs else ("open", net)
        cell, pin = self.netlist.driver[net]
        master = self.netlist.cells[cell][0]
        if TIE.match(master):
            return ("tie", master[:5])
        if is_leaf_cell(master):
            return ("pin", cell, pin)
        return None

    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.keys[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            cell, _ = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            inputs = sorted((pin, net) for pin, net in pins.items()
                            if self.masters[master].pins[pin][0] != "OUTPUT")
            waiting = [net for _, net in inputs if net not in self.keys]
            if waiting:
                stack.extend(waiting)
                continue
            self.keys[current] = self.gate_key(master, [(pin, self.keys[net]) for pin, net in inputs])
            stack.pop()
        return self.keys[net]

    # Buffers are transparent and inverter pairs cancel, so that a buffer tree that synthesis built again for a new
    # load keys the same. Pins of one letter (A1, A2, A3) are interchangeable.
    def gate_key(self, master, inputs):
        if BUFFER.match(master):
            return inputs[0][1]
        if INVERTER.match(master):
            key = inputs[0][1]
            if key in self.inverted:
                return self.inverted[key]
            result = hashlib.sha1(("not", key).__repr__().encode()).hexdigest()
            self.inverted[result] = key
            return result
        groups = {}
        for pin, key in inputs:
            groups.setdefault(pin.rstrip("0123456789"), []).append(key)
        function = re.sub(r"(x[0-9p]+f?)?_ASAP7_75t_(R|L|SL)$", "", master)
        text = repr((function, sorted((group, sorted(keys)) for group, keys in groups.items())))
        return hashlib.sha1(text.encode()).hexdigest()

    def reused(self, net):
        """The other netlist's net of the same structure, if the cone stops there."""
        if self.leaf(net) is not None:
            return None
        return self.reuse.get(self.key(net))

    def gates(self, net, found):
        """Gates of the cone behind a net, added to found."""
        stack = [net]
        while stack:
            current = stack.pop()
            if self.leaf(current) is not None or self.reused(current) is not None:
                continue
            cell, _ = self.netlist.driver[current]
            if cell in found:
                continue
            found.add(cell)
            master, pins = self.netlist.cells[cell]
            stack.extend(net for pin, net in pins.items() if self.masters[master].pins[pin][0] != "OUTPUT")
        return found


# FUNCTIONS
# Synthesis maps the whole level again for a small change, so many unchanged cones come back in another structure.
# An endpoint whose structure differs is proved equal or different by a satisfiability check of both cones over the
# same leaves.
def read_functions(paths):
    """{(master, output pin): expression tree} from Liberty files."""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = parse_function(match.group(1), f"{path}: {cell}/{pin}")
    return functions


def parse_function(text, where):
    """Liberty function (!, *, +, ^ and parentheses) as nested tuples: ('not', x), ('and', a, b) and so on."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"{where}: unbalanced function {text}")
            return inner
        if token in ("0", "1"):
            return ("constant", token)
        if token and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            return ("pin", token)
        raise ValueError(f"{where}: cannot read function {text}")

    def both():
        result = primary()
        while peek() == "*":
            take()
            result = ("and", result, primary())
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = ("xor", result, both())
        return result

    def either():
        result = exclusive()
        while peek() == "+":
            take()
            result = ("or", result, exclusive())
        return result

    tree = either()
    if peek() is not None:
        raise ValueError(f"{where}: cannot read function {text}")
    return tree


def smt_of(tree, inputs):
    kind = tree[0]
    if kind == "constant":
        return "true" if tree[1] == "1" else "false"
    if kind == "pin":
        if tree[1] not in inputs:
            raise ValueError(f"function names pin {tree[1]}, which is not an input")
        return inputs[tree[1]]
    if kind == "not":
        return f"(not {smt_of(tree[1], inputs)})"
    return f"({kind} {smt_of(tree[1], inputs)} {smt_of(tree[2], inputs)})"


class Formulas:
    """SMT definitions of the nets of one netlist's cones, over leaf constants shared with the other netlist."""

    def __init__(self, netlist, masters, functions, prefix, leaves):
        self.netlist = netlist
        self.masters = masters
        self.functions = functions
        self.cones = Cones(netlist, masters)
        self.prefix = prefix
        self.leaves = leaves            # leaf -> constant name, shared
        self.names = {}
        self.lines = []

    def leaf_name(self, leaf):
        if leaf[0] == "tie":
            return "true" if leaf[1] == "TIEHI" else "false"
        if leaf not in self.leaves:
            self.leaves[leaf] = f"leaf{len(self.leaves)}"
        return self.leaves[leaf]

    def name(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names:
                stack.pop()
                continue
            leaf = self.cones.leaf(current)
            if leaf is not None:
                self.names[current] = self.leaf_name(leaf)
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            inputs = {name: other for name, other in pins.items() if self.masters[master].pins[name][0] != "OUTPUT"}
            waiting = [other for other in inputs.values() if other not in self.names]
            if waiting:
                stack.extend(waiting)
                continue
            if (master, pin) not in self.functions:
                raise ValueError(f"no function for {master}/{pin}")
            name = f"{self.prefix}{len(self.names)}"
            body = smt_of(self.functions[(master, pin)], {key: self.names[other] for key, other in inputs.items()})
            self.lines.append(f"(define-fun {name} () Bool {body})")
            self.names[current] = name
            stack.pop()
        return self.names[net]


def prove_equal(pairs, old, new, masters, functions, folder):
    """For each (old net, new net): True if equal for all leaf values, False if not. Runs the SMT solver once."""
    import subprocess
    leaves = {}
    old_formulas = Formulas(old, masters, functions, "o", leaves)
    new_formulas = Formulas(new, masters, functions, "n", leaves)
    goals = [(old_formulas.name(old_net), new_formulas.name(new_net)) for old_net, new_net in pairs]
    lines = ["(set-logic QF_UF)"]
    lines += [f"(declare-const {name} Bool)" for name in leaves.values()]
    lines += old_formulas.lines + new_formulas.lines
    for old_name, new_name in goals:
        lines += ["(push 1)", f"(assert (not (= {old_name} {new_name})))", "(check-sat)", "(pop 1)"]
    path = os.path.join(folder, "eco_cones.smt2")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    solved = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True, timeout=3600)
    answers = solved.stdout.split()
    if solved.returncode != 0 or len(answers) != len(goals) or any(a not in ("sat", "unsat") for a in answers):
        raise ValueError(f"the solver gave no answer for every endpoint ({solved.stderr.strip()[:200]})")
    return [answer == "unsat" for answer in answers]


def endpoints(netlist, masters):
    """(kind, cell or port, pin, net) of every endpoint."""
    found = []
    for name, (master, pins) in sorted(netlist.cells.items()):
        if not is_leaf_cell(master):
            continue
        for pin, net in sorted(pins.items()):
            if masters[master].pins[pin][0] != "OUTPUT":
                found.append(("pin", name, pin, net))
    for port in sorted(netlist.outputs):
        found.append(("port", port, "", port))
    return found


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--old", required=True, help="synthesis netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesis netlist of the changed RTL")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a partition")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the cells, for their functions")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco11_", help="prefix of new gate and net names")
    parser.add_argument("--shared-fanout", type=int, default=3,
                        help="fewest loads of an old net that a new cone may share")
    arguments = parser.parse_args()

    try:
        masters = layout_reader.read_kit_lefs(arguments.lef)
        old = read_netlist(arguments.old, masters)
        new = read_netlist(arguments.new, masters)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"ECO CONES: FAIL, {error}")
        sys.exit(1)

    try:
        functions = read_functions(arguments.liberty)
    except (OSError, ValueError) as error:
        print(f"ECO CONES: FAIL, {error}")
        sys.exit(1)
    old_cones = Cones(old, masters)
    new_cones = Cones(new, masters, shared=old_cones)
    suspects = []
    old_endpoints = {(kind, name, pin): net for kind, name, pin, net in endpoints(old, masters)}
    problems = []
    changed = []
    for kind, name, pin, net in endpoints(new, masters):
        if (kind, name, pin) not in old_endpoints:
            if kind == "pin" and name not in old.cells and FLOP.match(new.cells[name][0]):
                continue                    # a new register: its pins come with it
            problems.append(f"endpoint {name}/{pin} is new and not on a new register")
            continue
        old_net = old_endpoints[(kind, name, pin)]
        if new_cones.key(net) == old_cones.key(old_net):
            continue
        suspects.append((kind, name, pin, net, old_net))
    try:
        equal = prove_equal([(old_net, net) for _, _, _, net, old_net in suspects], old, new, masters, functions,
                            os.path.dirname(os.path.abspath(arguments.report)))
    except (OSError, ValueError) as error:
        print(f"ECO CONES: FAIL, {error}")
        sys.exit(1)
    restructured = sum(equal)
    for (kind, name, pin, net, _), same in zip(suspects, equal):
        if same:
            continue
        if pin in CLOCK_PINS:
            problems.append(f"the clock of {name} changed, which this ECO does not handle")
            continue
        changed.append((kind, name, pin, net))
    new_registers = sorted(name for name, (master, _) in new.cells.items()
                           if FLOP.match(master) and name not in old.cells)
    removed_registers = sorted(name for name, (master, _) in old.cells.items()
                               if is_leaf_cell(master) and name not in new.cells)
    if removed_registers:
        problems.append(f"{len(removed_registers)} registers or blocks are gone ({', '.join(removed_registers[:3])})")
    if problems:
        for problem in problems:
            print(f"ECO CONES: {problem}")
        print("ECO CONES: FAIL")
        sys.exit(1)

    # Gates to copy: the cones of changed endpoints and of the new registers' inputs. A cone stops at a net that the
    # old netlist has in the same structure, and the routed database's net of that name stands in.
    # Only nets that already drive several loads are shared: one more load on a net of a single load, such as a
    # carry inside an adder, slows a path that the old logic needs as much as the new.
    for net, (cell, _) in sorted(old.driver.items()):
        if old_cones.leaf(net) is None and len(old.readers.get(net, [])) >= arguments.shared_fanout:
            new_cones.reuse.setdefault(old_cones.key(net), net)
    gates = set()
    for _, _, _, net in changed:
        new_cones.gates(net, gates)
    for register in new_registers:
        master, pins = new.cells[register]
        for pin, net in pins.items():
            if masters[master].pins[pin][0] != "OUTPUT" and pin not in CLOCK_PINS:
                new_cones.gates(net, gates)

    def reference(net):
        leaf = new_cones.leaf(net)
        if leaf is None and new_cones.reused(net) is not None:
            return f"old {tcl_word(new_cones.reused(net))}"
        if leaf is None:
            return f"net {tcl_word(arguments.prefix + net)}"
        if leaf[0] == "pin":
            return f"pin {tcl_word(leaf[1])} {tcl_word(leaf[2])}"
        if leaf[0] == "port":
            return f"port {tcl_word(net)}"
        if leaf[0] == "tie":
            return f"tie {leaf[1]}"
        raise ValueError(f"net {net} has no driver")

    lines = ["# Generated by scripts/eco_cones.py; do not edit.",
             f"# old {arguments.old}", f"# new {arguments.new}"]
    try:
        lines.append("set eco_registers {")
        for register in new_registers:
            master, pins = new.cells[register]
            joins = " ".join(f"{tcl_word(pin)} {tcl_word(reference(net))}" for pin, net in sorted(pins.items())
                             if masters[master].pins[pin][0] != "OUTPUT" and pin not in CLOCK_PINS)
            clock = pins.get("CLK")
            peers = sorted(name for name, (other, other_pins) in old.cells.items()
                           if FLOP.match(other) and other_pins.get("CLK") == clock and name in new.cells)
            if not peers:
                raise ValueError(f"new register {register} has no old register on its clock net {clock}")
            # Registers of the same clock that launch into this one: the new register takes the clock net of the
            # nearest, so that its capture edge comes no earlier than their launch.
            cone = set()
            new_cones.gates(pins["D"], cone)
            launching = set()
            for gate in cone | {register}:
                for pin, net in new.cells[gate][1].items():
                    leaf = new_cones.leaf(net)
                    if leaf and leaf[0] == "pin" and leaf[1] in peers:
                        launching.add(leaf[1])
            lines.append(f"  {{{tcl_word(register)} {master} {{{joins}}} {{{' '.join(tcl_word(p) for p in peers)}}}"
                         f" {{{' '.join(tcl_word(p) for p in sorted(launching))}}}}}")
        lines.append("}")
        lines.append("set eco_gates {")
        for gate in sorted(gates):
            master, pins = new.cells[gate]
            joins = []
            for pin, net in sorted(pins.items()):
                if masters[master].pins[pin][0] == "OUTPUT":
                    joins.append(f"{tcl_word(pin)} {tcl_word('net ' + tcl_word(arguments.prefix + net))}")
                else:
                    joins.append(f"{tcl_word(pin)} {tcl_word(reference(net))}")
            lines.append(f"  {{{tcl_word(arguments.prefix + gate)} {master} {{{' '.join(joins)}}}}}")
        lines.append("}")
        lines.append("set eco_endpoints {")
        for kind, name, pin, net in changed:
            lines.append(f"  {{{kind} {tcl_word(name)} {tcl_word(pin)} {tcl_word(reference(net))}}}")
        lines.append("}")
    except ValueError as error:
        print(f"ECO CONES: FAIL, {error}")
        sys.exit(1)
    with open(arguments.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    report = [f"new registers: {len(new_registers)}", f"changed endpoints: {len(changed)}",
              f"gates to copy: {len(gates)}",
              f"endpoints in another structure, proved equal: {restructured}"]
    report += [f"  new register {name}" for name in new_registers]
    report += [f"  changed {kind} {name}{'/' + pin if pin else ''}" for kind, name, pin, _ in changed]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("ECO CONES: " + ", ".join(report[:4]))


if __name__ == "__main__":
    main()
