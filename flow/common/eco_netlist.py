#!/usr/bin/env python3
# ---------------------------------------------------------------------
# eco_netlist.py  Netlist edits of a functional ECO
# ---------------------------------------------------------------------
"""Edits that turn the routed netlist into the changed design.

Functions are read off the routed netlist itself, since its repair
buffers and inverters may carry a net's name over to its complement.
Exits 1 when the change needs an edit that the stage cannot make, and 2
on an unreadable input."""

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
FUNCTION = re.compile(r"^(.*?)x(?:p?\d+\w*)_ASAP7_75t_(\w+)$")
LEAF = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
FLOP = re.compile(r"^DFFHQNx(\d+)_ASAP7_75t_(\w+)$")
LIBERTY_CELL = re.compile(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)")
LIBERTY_FUNCTION = re.compile(r'\s*function\s*:\s*"([^"]*)"')
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")
Z3 = "/usr/bin/z3"


class Unreadable(Exception):
    pass


class Unsupported(Exception):
    pass


# =====================================================================
# Netlists
# =====================================================================
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    if re.fullmatch(r"1'b[01]", text):
        return "CONST" + text[-1]
    return text


def split_bits(expression, width):
    expression = expression.strip()
    if expression.startswith("{"):
        items = [item for item in expression[1:-1].split(",")]
        return [net_name(item) for item in reversed(items)]
    return [net_name(expression)] if width == 1 else None


class Netlist:
    def __init__(self, path, outputs):
        if not path.is_file():
            raise Unreadable(f"missing netlist {path}")
        self.path = path
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.aliases = {}
        self.read(path.read_text(), outputs)
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(outputs, cell, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def read(self, text, outputs):
        body = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = re.sub(r"//[^\n]*", "", body)
        if "module" not in body:
            raise Unreadable(f"{self.path} holds no module")
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule")):
                statement = statement.replace("endmodule", "").strip()
                if not statement or statement.startswith("module"):
                    continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                if kind == "wire":
                    continue
                for name in names.split(","):
                    name = net_name(name)
                    if high is None:
                        self.ports[name] = kind
                    else:
                        for bit in range(int(low), int(high) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[net_name(left)] = net_name(right)
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise Unreadable(f"{self.path}: cannot read '{statement[:80]}'")
            cell, name, connections = match.groups()
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                if expression.startswith("{"):
                    bits = split_bits(expression, 0)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{index}]"] = bit
                elif expression:
                    pins[pin] = net_name(expression)
            self.cells[net_name(name)] = (cell, pins)


def output_pins(lef_files):
    outputs = {}
    for path in lef_files:
        if not path.is_file():
            raise Unreadable(f"missing LEF {path}")
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs.setdefault(macro, set()).add(pin)
                # Bus pins of macros are listed bit by bit
                outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
    return outputs


def is_output(outputs, cell, pin):
    return pin in outputs.get(cell, ()) or re.sub(r"\[\d+\]$", "", pin) in outputs.get(cell, ())


def base_name(instance):
    return instance.split("$")[0]


def is_leaf(cell):
    return bool(LEAF.match(cell))


# =====================================================================
# Cone structure
# =====================================================================
class Structure:
    """Signature of every net: its driver's function over the signatures
    of the driver's inputs, down to ports, constants and leaf cells
    (registers, clock gates and macros) by name. Buffers are wires and
    an inverter of an inverter is its input's input. Signatures are
    numbers from one table that every netlist shares, so equal numbers
    are equal functions, with no hash between them."""

    table = {}
    inverse = {}

    def __init__(self, netlist, outputs, functions=None):
        self.netlist = netlist
        self.outputs = outputs
        self.functions = functions or {}
        self.memo = {}

    @classmethod
    def intern(cls, item):
        return cls.table.setdefault(item, len(cls.table))

    @classmethod
    def complement(cls, key):
        if key in cls.inverse:
            return cls.inverse[key]
        result = cls.intern(("not", key))
        cls.inverse[result] = key
        cls.inverse.setdefault(key, result)
        return result

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.memo[current] = self.intern(key)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            cell, pins = self.netlist.cells[name]
            inputs = [(input_pin, pins[input_pin]) for input_pin in sorted(pins)
                      if not is_output(self.outputs, cell, input_pin)]
            missing = [input_net for _, input_net in inputs if input_net not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(cell, {}).get(pin)
            if function is not None and function.text == "A" and len(inputs) == 1:
                self.memo[current] = self.memo[inputs[0][1]]
            elif function is not None and function.text == "!A" and len(inputs) == 1:
                self.memo[current] = self.complement(self.memo[inputs[0][1]])
            else:
                if function is not None:
                    kind = function.text
                else:
                    match = FUNCTION.match(cell)
                    kind = (match.group(1) if match else cell, pin)
                self.memo[current] = self.intern((kind, tuple((input_pin, self.memo[input_net])
                                                              for input_pin, input_net in inputs)))
            stack.pop()
        return self.memo[net]

    def leaf_key(self, net):
        if net.startswith("CONST"):
            return ("const", net)
        if self.netlist.ports.get(net) == "input" or net not in self.netlist.drivers:
            return ("port", net)
        name, pin = self.netlist.drivers[net]
        cell = self.netlist.cells[name][0]
        if is_leaf(cell):
            return ("leaf", base_name(name), pin)
        if cell.startswith("TIEHI"):
            return ("const", "CONST1")
        if cell.startswith("TIELO"):
            return ("const", "CONST0")
        return None


def endpoints(netlist, outputs):
    """Inputs of leaf cells and output ports, each with its net."""
    points = {}
    for name, (cell, pins) in netlist.cells.items():
        if not is_leaf(cell):
            continue
        for pin, net in pins.items():
            if not is_output(outputs, cell, pin):
                points[(base_name(name), pin)] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            points[("port", port)] = netlist.aliases.get(port, port)
    return points


# =====================================================================
# Random simulation
# =====================================================================
# Synthesis restructures logic well away from a change, so a cone whose
# structure differs is often the same function. Random patterns only
# sort the candidates: two nets that differ on one of PATTERNS (262,144)
# are different, and two that agree on all of them still need a proof.
PATTERNS = 1 << 18
MASK = (1 << PATTERNS) - 1


class Function:
    """One output pin's Liberty function, as Python for the patterns and
    as a tree for SMT-LIB."""

    def __init__(self, text, cell):
        self.text = text
        python = text
        for old, new in (("!", "~"), ("*", "&"), ("+", "|")):
            python = python.replace(old, new)
        self.code = compile(python, cell, "eval")
        self.tree = parse_function(text, cell)

    def smt(self, symbols):
        def render(node):
            kind = node[0]
            if kind == "pin":
                return symbols[node[1]]
            if kind == "const":
                return node[1]
            if kind == "not":
                return f"(not {render(node[1])})"
            return f"({kind} {' '.join(render(part) for part in node[1])})"
        return render(self.tree)


def parse_function(text, cell):
    """Liberty precedence, from loose to tight: + or |, then * or & or a
    space, then ^, then ! ahead of a term or ' behind it."""
    tokens, position = [], 0
    while text[position:].strip():
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{cell}: cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def group(kind, parts):
        return parts[0] if len(parts) == 1 else (kind, parts)

    def either():
        parts = [both()]
        while peek() in ("+", "|"):
            take()
            parts.append(both())
        return group("or", parts)

    def both():
        parts = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            parts.append(exclusive())
        return group("and", parts)

    def exclusive():
        parts = [term()]
        while peek() == "^":
            take()
            parts.append(term())
        return group("xor", parts)

    def term():
        token = take()
        if token == "!":
            node = ("not", term())
        elif token == "(":
            node = either()
            if take() != ")":
                raise Unreadable(f"{cell}: unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", "true" if token == "1" else "false")
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise Unreadable(f"{cell}: cannot read function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if peek() is not None:
        raise Unreadable(f"{cell}: cannot read function '{text}'")
    return tree


def liberty_functions(paths):
    functions, parsed = {}, {}
    for path in paths:
        if not path.is_file():
            raise Unreadable(f"missing Liberty file {path}")
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                word = line.lstrip()[:8]
                if not word.startswith(("cell", "pin", "function")):
                    continue
                match = LIBERTY_CELL.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = LIBERTY_PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = LIBERTY_FUNCTION.match(line)
                if match and cell and pin:
                    text = match.group(1)
                    if text not in parsed:
                        parsed[text] = Function(text, cell)
                    functions.setdefault(cell, {})[pin] = parsed[text]
    return functions


class Simulation:
    def __init__(self, netlist, structure, functions):
        self.netlist = netlist
        self.structure = structure
        self.functions = functions
        self.values = {}

    @staticmethod
    def pattern(key):
        """Random bits for one leaf. A quarter of the patterns are even, and
        the others lean to 0 or 1 (1 in 8, 7 in 8, 1 in 32), so that
        counters and comparisons meet their end values too."""
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
        draw = random.Random(seed)
        quarter = PATTERNS // 4
        mask = (1 << quarter) - 1

        def bits():
            return draw.getrandbits(quarter)

        even = bits()
        sparse = bits() & bits() & bits()
        dense = (bits() | bits() | bits()) & mask
        rare = bits() & bits() & bits() & bits() & bits()
        return even | sparse << quarter | dense << 2 * quarter | rare << 3 * quarter

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.structure.leaf_key(current)
            if key is not None:
                if key[0] == "const":
                    self.values[current] = MASK if key[1] == "CONST1" else 0
                else:
                    self.values[current] = self.pattern(key)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            cell, pins = self.netlist.cells[name]
            inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                      if not is_output(self.structure.outputs, cell, input_pin)}
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if cell not in self.functions or pin not in self.functions[cell]:
                raise Unreadable(f"no function for {cell} pin {pin}")
            result = eval(self.functions[cell][pin].code, {},
                          {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()})
            self.values[current] = result & MASK
            stack.pop()
        return self.values[net]

    def leaves(self, net):
        found, todo, seen = set(), [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.structure.leaf_key(current)
            if key is not None:
                if key[0] != "const":
                    found.add(key)
                continue
            name, _ = self.netlist.drivers[current]
            cell, pins = self.netlist.cells[name]
            todo.extend(input_net for input_pin, input_net in pins.items()
                        if not is_output(self.structure.outputs, cell, input_pin))
        return found


# =====================================================================
# Proofs
# =====================================================================
class Side:
    """One netlist as z3 sees it, with the symbol of every net defined so
    far."""

    def __init__(self, tag, netlist, structure, functions):
        self.tag = tag
        self.netlist = netlist
        self.structure = structure
        self.functions = functions
        self.symbols = {}


class Proof:
    """One z3 process, asked pair by pair whether two nets can differ.
    Every net is defined once, as a function of leaves that both sides
    share by name, and every question is asked between push and pop, so
    only the cones of the pair take part in it."""

    def __init__(self, command, seconds):
        self.command = command
        self.seconds = seconds
        try:
            self.process = subprocess.Popen([command, "-in", "-smt2"], stdin=subprocess.PIPE,
                                            stdout=subprocess.PIPE, text=True)
        except OSError as error:
            raise Unreadable(f"cannot start {command}: {error}")
        self.leaves = {}
        self.pending = [f"(set-option :timeout {int(seconds * 1000)})"]

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"v{len(self.leaves)}"
            self.pending.append(f"(declare-const {self.leaves[key]} Bool)")
        return self.leaves[key]

    def define(self, side, net):
        symbols = side.symbols
        stack = [net]
        while stack:
            current = stack[-1]
            if current in symbols:
                stack.pop()
                continue
            key = side.structure.leaf_key(current)
            if key is not None:
                if key[0] == "const":
                    symbols[current] = "true" if key[1] == "CONST1" else "false"
                else:
                    symbols[current] = self.leaf(key)
                stack.pop()
                continue
            name, pin = side.netlist.drivers[current]
            cell, pins = side.netlist.cells[name]
            inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                      if not is_output(side.structure.outputs, cell, input_pin)}
            missing = [input_net for input_net in inputs.values() if input_net not in symbols]
            if missing:
                stack.extend(missing)
                continue
            function = side.functions.get(cell, {}).get(pin)
            if function is None:
                raise Unreadable(f"no function for {cell} pin {pin}")
            symbol = f"{side.tag}{len(symbols)}"
            body = function.smt({input_pin: symbols[input_net] for input_pin, input_net in inputs.items()})
            self.pending.append(f"(define-fun {symbol} () Bool {body})")
            symbols[current] = symbol
            stack.pop()
        return symbols[net]

    def ask(self, commands):
        """Sends the pending definitions and the commands, and returns
        z3's answers up to the closing echo."""
        self.pending += commands + ['(echo "end")']
        try:
            self.process.stdin.write("\n".join(self.pending) + "\n")
            self.process.stdin.flush()
        except BrokenPipeError:
            raise Unreadable(f"{self.command} stopped")
        self.pending = []
        answers = []
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise Unreadable(f"{self.command} stopped")
            if line.strip() == "end":
                return answers
            answers.append(line.strip())

    def differ(self, first, first_net, second, second_net, inverted=False):
        """sat when the two nets can differ (or, inverted, be equal),
        unsat when they cannot, unknown past the time limit."""
        left = self.define(first, first_net)
        right = self.define(second, second_net)
        relation = "=" if inverted else "xor"
        answers = self.ask(["(push 1)", f"(assert ({relation} {left} {right}))", "(check-sat)", "(pop 1)"])
        if len(answers) != 1 or answers[0] not in ("sat", "unsat", "unknown"):
            raise Unreadable(f"{self.command}: {' '.join(answers)[:200]}")
        return answers[0]

    def close(self):
        if self.process.poll() is None:
            self.process.stdin.write("(exit)\n")
            self.process.stdin.close()
            self.process.wait()


# =====================================================================
# Edits
# =====================================================================
class Eco:
    # Candidates of equal patterns that are put to z3 for one net
    TRIES = 4

    def __init__(self, base, new, layout, outputs, prefix, functions, proof):
        self.base, self.new, self.layout = base, new, layout
        self.outputs = outputs
        self.prefix = prefix
        self.base_structure = Structure(base, outputs, functions)
        self.new_structure = Structure(new, outputs, functions)
        self.base_side = Side("b", base, self.base_structure, functions)
        self.new_side = Side("n", new, self.new_structure, functions)
        self.proof = proof
        self.verdicts = {}
        self.structural = set()
        self.layout_leaf = {base_name(name): name for name, (cell, _) in layout.cells.items() if is_leaf(cell)}
        self.known = {}
        for net in base.drivers:
            key = self.base_structure.of(net)
            self.known.setdefault(key, []).append(net)
        self.inverters = {}
        self.built = {}
        self.unsafe = set()
        self.kept = set()
        self.functional = None
        self.lines = []
        self.cells = 0
        self.flops = []
        # The changed netlist's cell that each new cell copies
        self.origins = {}

    def layout_net(self, net):
        """The routed netlist's net for a net of the base netlist, where
        it still has the same driver."""
        if self.base.ports.get(net) == "input":
            return self.port_net(net)
        if net not in self.base.drivers:
            return None
        name, pin = self.base.drivers[net]
        if is_leaf(self.base.cells[name][0]):
            layout_name = self.layout_leaf.get(base_name(name))
            return self.layout.cells[layout_name][1].get(pin) if layout_name else None
        if name in self.layout.cells and self.layout.cells[name][1].get(pin) == net:
            return net
        return None

    def port_net(self, port):
        """An input port's net behind its port buffer, if it has one."""
        loads = self.layout.loads.get(port, [])
        if len(loads) == 1:
            name, pin = loads[0]
            cell, pins = self.layout.cells[name]
            if cell.startswith("BUF") and name.startswith("input"):
                return pins["Y"]
        return port

    def build(self, net):
        if net in self.built:
            return self.built[net]
        if net.startswith("CONST") or self.new.ports.get(net) == "input":
            result = self.constant(net) if net.startswith("CONST") else self.port_net(net)
            self.built[net] = result
            return result
        key = self.new_structure.of(net)
        reused = None
        for candidate in self.known.get(key, ()):
            if candidate not in self.unsafe:
                reused = self.layout_net(candidate)
                if reused is not None:
                    self.structural.add((net, candidate, False))
                    break
        if reused is None and self.functional is not None:
            reused = self.functional_match(net)
        if reused is None and net in self.new.drivers:
            name, pin = self.new.drivers[net]
            if is_leaf(self.new.cells[name][0]) and base_name(name) in self.layout_leaf:
                reused = self.layout.cells[self.layout_leaf[base_name(name)]][1].get(pin)
        if reused is not None:
            self.built[net] = reused
            return reused

        name, pin = self.new.drivers[net]
        cell, pins = self.new.cells[name]
        if is_leaf(cell):
            return self.new_leaf(net, name, cell, pins)
        self.cells += 1
        instance = f"{self.prefix}_{self.cells}"
        output = f"{instance}_{pin}"
        self.built[net] = output
        self.lines.append(f"eco_cell {instance} {cell}")
        self.origins[instance] = name
        self.lines.append(f"eco_net {output}")
        self.lines.append(f"eco_connect {instance} {pin} {output}")
        for input_pin in sorted(pins):
            if is_output(self.outputs, cell, input_pin):
                continue
            self.lines.append(f"eco_connect {instance} {input_pin} {{{self.build(pins[input_pin])}}}")
        return output

    def use_simulation(self, base_simulation, new_simulation):
        """Nets of the routed netlist by their random-pattern values, as
        candidates where a copied cone may stop at a net of the same
        function, or of the inverse function through one new inverter."""
        self.new_simulation = new_simulation
        self.base_simulation = base_simulation
        self.functional = {}
        for net in self.base.drivers:
            if self.base_structure.leaf_key(net) is not None:
                continue
            if self.layout_net(net) is not None:
                self.functional.setdefault(base_simulation.value(net), []).append(net)

    def same(self, new_net, base_net, inverted=False):
        """Whether a new net has the function of a base net, or of its
        complement. Equal signatures need no proof and unequal patterns
        disprove. Otherwise z3 must find no leaf values that tell the two
        apart, and a question it leaves open counts as a difference."""
        base_key = self.base_structure.of(base_net)
        if self.new_structure.of(new_net) == (Structure.complement(base_key) if inverted else base_key):
            self.structural.add((new_net, base_net, inverted))
            return True
        base_value = self.base_simulation.value(base_net)
        if self.new_simulation.value(new_net) != (base_value ^ MASK if inverted else base_value):
            return False
        claim = (new_net, base_net, inverted)
        if claim not in self.verdicts:
            self.verdicts[claim] = self.proof.differ(self.new_side, new_net, self.base_side, base_net, inverted)
        return self.verdicts[claim] == "unsat"

    def functional_changes(self, points):
        """The endpoints among those of changed structure whose function
        changed, or could not be proved unchanged."""
        return [point for point in points if not self.same(self.new_points[point], self.base_points[point])]

    def candidates(self, value):
        found = [net for net in self.functional.get(value, ()) if net not in self.unsafe]
        return found[:self.TRIES]

    def functional_match(self, net):
        value = self.new_simulation.value(net)
        if value in (0, MASK):
            return None
        for candidate in self.candidates(value):
            if self.same(net, candidate):
                return self.layout_net(candidate)
        for candidate in self.candidates(value ^ MASK):
            if not self.same(net, candidate, inverted=True):
                continue
            if candidate not in self.inverters:
                self.cells += 1
                instance = f"{self.prefix}_{self.cells}"
                output = f"{instance}_Y"
                self.lines.append(f"eco_cell {instance} INVx1_ASAP7_75t_R")
                self.lines.append(f"eco_net {output}")
                self.lines.append(f"eco_connect {instance} Y {output}")
                self.lines.append(f"eco_connect {instance} A {{{self.layout_net(candidate)}}}")
                self.inverters[candidate] = output
            return self.inverters[candidate]
        return None

    def claims(self):
        """Counts of the equal-function claims: by signature, proved, and
        refused as found different or as open past the time limit."""
        answers = Counter(self.verdicts.values())
        return len(self.structural), answers["unsat"], answers["sat"], answers["unknown"]

    def constant(self, net):
        self.cells += 1
        instance = f"{self.prefix}_{self.cells}"
        output = f"{instance}_tie"
        self.lines.append(f"eco_cell {instance} {'TIEHIx1_ASAP7_75t_R' if net == 'CONST1' else 'TIELOx1_ASAP7_75t_R'}")
        self.lines.append(f"eco_net {output}")
        self.lines.append(f"eco_connect {instance} {'H' if net == 'CONST1' else 'L'} {output}")
        return output

    def new_leaf(self, net, name, cell, pins):
        flop = FLOP.match(cell)
        if not flop:
            raise Unsupported(f"new {cell} {name}: only plain flops can be added")
        output = f"{self.prefix}_flop_{len(self.flops) + 1}_QN"
        self.built[net] = output
        self.lines.append(f"eco_net {output}")
        self.flops.append((name, f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}", pins, output))
        return output

    def structural_changes(self):
        self.base_points = endpoints(self.base, self.outputs)
        self.new_points = endpoints(self.new, self.outputs)
        changed = []
        for point, net in sorted(self.new_points.items()):
            if point not in self.base_points:
                continue
            if self.new_structure.of(net) != self.base_structure.of(self.base_points[point]):
                changed.append(point)
        return changed

    def run(self, changed):
        base_points, new_points = self.base_points, self.new_points
        new_leaves = {key[0] for key in new_points}
        for point in base_points:
            if point not in new_points and point[0] != "port" and point[0] not in new_leaves:
                raise Unsupported(f"{point[0]} is gone from the new netlist")

        for leaf, pin in changed:
            if leaf == "port":
                raise Unsupported(f"output port {pin} changed, which the stage does not rewire")
            if pin == "CLK":
                raise Unsupported(f"{leaf} changed its clock")
            if leaf not in self.layout_leaf:
                raise Unsupported(f"{leaf} is not in the routed netlist")

        # The cells that stay and take new inputs change the function of
        # every net behind them, which then may not be reused, and may in
        # turn change more. The plan is made again until it holds.
        while True:
            self.kept = set()
            plan = []
            for leaf, pin in changed:
                plan += self.descend(new_points[(leaf, pin)], base_points[(leaf, pin)],
                                     (self.layout_leaf[leaf], pin))
            unsafe = self.forward_cone(self.kept)
            if unsafe <= self.unsafe:
                break
            self.unsafe |= unsafe
        rewired = [(instance, pin, self.build(new_net)) for instance, pin, new_net in plan]

        # New flops last, so their data cones are built like any other
        added = 0
        while added < len(self.flops):
            name, master, pins, output = self.flops[added]
            data = self.build(pins["D"])
            clock = self.clock_root(pins["CLK"])
            # The database escapes the brackets of a flattened register's
            # name, and extraction and sign-off look the name up that way.
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            self.lines.append(f"eco_flop {{{escaped}}} {master} {{{data}}} {output} {clock}")
            added += 1

        for instance, pin, target in rewired:
            self.lines.append(f"eco_rewire {{{instance}}} {pin} {{{target}}}")
        self.lines.append("eco_sweep")
        return changed

    def descend(self, new_net, base_net, sink):
        """Rewires for one input that must change, as (instance, pin, new
        net). Where the base and the new cone have a cell of the same
        function here, and the base cell drives this input alone, the base
        cell stays and only its inputs that changed are followed;
        otherwise the input takes a copy of the new cone."""
        if base_net not in self.unsafe and self.same(new_net, base_net):
            return []
        if self.base_structure.leaf_key(base_net) is None and self.new_structure.leaf_key(new_net) is None \
                and self.layout_net(base_net) == base_net and len(self.base.loads.get(base_net, [])) == 1 \
                and len(self.layout.loads.get(base_net, [])) == 1:
            base_cell, base_pins = self.base.cells[self.base.drivers[base_net][0]]
            new_cell, new_pins = self.new.cells[self.new.drivers[new_net][0]]
            base_kind, new_kind = FUNCTION.match(base_cell), FUNCTION.match(new_cell)
            if base_kind and new_kind and base_kind.group(1) == new_kind.group(1) \
                    and self.base.drivers[base_net][1] == self.new.drivers[new_net][1]:
                instance = self.base.drivers[base_net][0]
                self.kept.add(instance)
                edits = []
                for pin in sorted(base_pins):
                    if is_output(self.outputs, base_cell, pin):
                        continue
                    edits += self.descend(new_pins[pin], base_pins[pin], (instance, pin))
                return edits
        return [(sink[0], sink[1], new_net)]

    def forward_cone(self, instances):
        """Base nets whose function follows from the given cells' outputs,
        up to the next registers."""
        nets, todo = set(), list(instances)
        seen = set()
        while todo:
            name = todo.pop()
            if name in seen:
                continue
            seen.add(name)
            cell, pins = self.base.cells[name]
            for pin, net in pins.items():
                if not is_output(self.outputs, cell, pin) or net in nets:
                    continue
                nets.add(net)
                for load, _ in self.base.loads.get(net, []):
                    if not is_leaf(self.base.cells[load][0]):
                        todo.append(load)
        return nets

    def clock_root(self, net):
        """The clock port or clock gate that a new flop's clock comes from."""
        if net in self.new.ports:
            return f"port {net}"
        name, pin = self.new.drivers[net]
        if self.new.cells[name][0].startswith("ICG") and base_name(name) in self.layout_leaf:
            return f"gate {{{self.layout_leaf[base_name(name)]}}}"
        raise Unsupported(f"new flop clocked from {name}, which is no clock port or existing clock gate")


# =====================================================================
# Cones for the equivalence check
# =====================================================================
def cone_cells(netlist, nets, structure):
    cells, todo, seen = set(), list(nets), set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if structure.leaf_key(net) is not None:
            continue
        name, _ = netlist.drivers[net]
        cells.add(name)
        cell, pins = netlist.cells[name]
        for pin, input_net in pins.items():
            if not is_output(structure.outputs, cell, pin):
                todo.append(input_net)
    return cells


def write_cones(netlist, structure, points, module, path, extra_inputs=()):
    """The combinational cones of the given endpoints as one module, with
    leaf outputs and ports as inputs named by the leaf, so that the base
    and the new cones pair up by name."""
    def signal(net):
        key = structure.leaf_key(net)
        if key is None:
            return "\\" + module + ":" + net + " "
        if key[0] == "const":
            return "1'b" + key[1][-1]
        return "\\" + ":".join(str(part) for part in key) + " "

    cells = cone_cells(netlist, [net for _, net in points], structure)
    inputs, lines = set(), []
    for name in sorted(cells):
        cell, pins = netlist.cells[name]
        for pin, net in pins.items():
            key = structure.leaf_key(net)
            if key is not None and key[0] != "const":
                inputs.add(signal(net))
        connections = ", ".join(f".{pin}({signal(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {cell} \\c:{name} ({connections});")
    outputs = []
    for (leaf, pin), net in points:
        output = f"\\e:{leaf}:{pin} "
        outputs.append(output)
        key = structure.leaf_key(net)
        if key is not None and key[0] != "const":
            inputs.add(signal(net))
        lines.append(f"  assign {output} = {signal(net)};")
    wires = sorted({signal(net) for name in cells for net in netlist.cells[name][1].values()
                    if structure.leaf_key(net) is None})
    inputs |= set(extra_inputs)
    text = [f"module {module} ({', '.join(sorted(inputs) + outputs)});"]
    text += [f"  input {name};" for name in sorted(inputs)]
    text += [f"  output {name};" for name in outputs]
    text += [f"  wire {name};" for name in wires]
    text += lines + ["endmodule", ""]
    path.write_text("\n".join(text))
    return inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", type=Path, required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", type=Path, required=True, help="netlist of the routed base layout")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True, help="cell Liberty files")
    parser.add_argument("--prefix", default="eco", help="name prefix of new cells and nets")
    parser.add_argument("--keep-port", nargs="*", default=[], help="output ports that the ECO leaves as they are")
    parser.add_argument("--out", type=Path, required=True, help="Tcl file of edits")
    parser.add_argument("--cones", type=Path, help="folder for the cones of the changed endpoints")
    parser.add_argument("--unchanged", type=Path, help="endpoints proved unchanged, one a line")
    parser.add_argument("--z3", default=Z3, help="z3 binary for the proofs")
    # The row-length adders' nets take up to 8 s each to prove, so the
    # limit leaves room for a loaded machine.
    parser.add_argument("--proof-seconds", type=float, default=30.0,
                        help="time limit of one proof, past which the two nets count as different")
    arguments = parser.parse_args()
    proof = None
    try:
        outputs = output_pins(arguments.lef)
        new = Netlist(arguments.new, outputs)
        layout = Netlist(arguments.layout, outputs)
        base = layout
        functions = liberty_functions(arguments.liberty)
        proof = Proof(arguments.z3, arguments.proof_seconds)
        eco = Eco(base, new, layout, outputs, arguments.prefix, functions, proof)
        changed = [point for point in eco.structural_changes()
                   if point[0] != "port" or not any(fnmatch.fnmatchcase(point[1], pattern)
                                                    for pattern in arguments.keep_port)]
        base_simulation = Simulation(base, eco.base_structure, functions)
        new_simulation = Simulation(new, eco.new_structure, functions)
        eco.use_simulation(base_simulation, new_simulation)
        structural = len(changed)
        changed = eco.functional_changes(changed)
        print(f"eco_netlist: {structural} endpoints differ in structure, {len(changed)} in function")
        if arguments.cones:
            arguments.cones.mkdir(parents=True, exist_ok=True)
            gold = [(point, eco.base_points[point]) for point in changed]
            gate = [(point, eco.new_points[point]) for point in changed]
            gold_inputs = write_cones(base, eco.base_structure, gold, "gold", arguments.cones / "gold.v")
            gate_inputs = write_cones(new, eco.new_structure, gate, "gate", arguments.cones / "gate.v", gold_inputs)
            write_cones(base, eco.base_structure, gold, "gold", arguments.cones / "gold.v", gate_inputs)
            print(f"eco_netlist: cones of {len(changed)} endpoints whose structure changed")
            return 0
        if arguments.unchanged:
            if not arguments.unchanged.is_file():
                raise Unreadable(f"missing {arguments.unchanged}")
            proved = {tuple(line.split()) for line in arguments.unchanged.read_text().splitlines() if line.strip()}
            changed = [point for point in changed if point not in proved]
        changed = eco.run(changed)
    except Unreadable as error:
        print(f"eco_netlist: {error}")
        return 2
    except Unsupported as error:
        print(f"eco_netlist: {error}")
        return 1
    finally:
        if proof is not None:
            proof.close()

    by_signature, proved, different, open_claims = eco.claims()
    claims = (f"{by_signature} equal by signature, {proved} proved equal by z3, "
              f"{different + open_claims} refused ({different} shown different, "
              f"{open_claims} open after {arguments.proof_seconds:g} s)")
    header = [f"# Generated by flow/common/eco_netlist.py from {arguments.new.name} and {arguments.layout.name}",
              f"# {len(changed)} changed endpoints, {eco.cells} new cells, {len(eco.flops)} new flops",
              f"# Claims of equal function: {claims}"]
    header += [f"#   changed {leaf} {pin}" for leaf, pin in changed]
    header += [f"#   refused {new_net} as {'inverse of ' if inverted else ''}{base_net}, "
               f"{'shown different' if answer == 'sat' else 'open'}"
               for (new_net, base_net, inverted), answer in sorted(eco.verdicts.items()) if answer != "unsat"]
    arguments.out.write_text("\n".join(header + eco.lines) + "\n")
    print(f"eco_netlist: {len(changed)} changed endpoints, {eco.cells} new cells, {len(eco.flops)} new flops")
    print(f"eco_netlist: claims of equal function: {claims}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
