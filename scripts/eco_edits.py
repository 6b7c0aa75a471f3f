#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_edits.py   Netlist edits that carry a resynthesized change into layout
# ----------------------------------------------------------------------------

"""Compare the routed base netlist with a resynthesized one and write edits.

Method 'roots' (the default): the new registers are held at 0 in a copy of
the resynthesized netlist, and each of its nets that then carries what a base
net carries, but reads a new register, is a root of the change. The base net
is driven anew by a copy of the root, made where possible of the base net and
one or two cells (the root's cofactors), so that the base logic behind it
stays. The base net taken for the cofactor is first the target as the edits
so far leave it (it may already read the new register through an earlier
root), then one that carries the value with the new register held. The term
that the change adds is looked for first among the base nets that read the
leaves that only the changed value reads, then beside the new register in
the resynthesized netlist. A value that random words seldom set is looked up
among the base nets behind its leaf of smallest fanout with the same leaves,
by proof. Where no single base net gives the added term, an input of the
gate that drives the low cofactor may join it as an enable. A root is left
out where the patched netlist still carries its old value into logic that
only follows roots, and the nets after it are taken instead.
Endpoints that a proof names as still differing (--rewire, written
by the checker's report) get the same cofactor form where it proves, else
are rewired to copies of their resynthesized logic.
The edits are only as good as the proof of the edited netlist
(--edited-netlist), which the make rule runs after each round.

Method 'rectify': endpoints that differ on random words are fixed by driving
a few base nets anew; it takes rare words for equal and is kept for
comparison only.

ECO_DEBUG=1 in the environment prints why a root was not made of cofactors."""

import argparse
import fnmatch
import gzip
import hashlib
import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


def progress(text):
    sys.stderr.write(f"eco_edits: {text}\n")
    sys.stderr.flush()


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clocks = set()
        self.buses = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    type_pattern = re.compile(r"^\s*type\s*\(\s*(\S+?)\s*\)")
    for path in paths:
        widths = {}
        cell = None
        pin = None
        bus_type = None
        with open_text(path) as stream:
            for line in stream:
                match = type_pattern.match(line)
                if match:
                    bus_type = match.group(1)
                    continue
                if bus_type is not None:
                    if "bit_from" in line:
                        widths[bus_type] = [int(line.split(":")[1].strip(" ;\n")), None]
                        continue
                    if "bit_to" in line:
                        widths[bus_type][1] = int(line.split(":")[1].strip(" ;\n"))
                        bus_type = None
                        continue
                match = cell_pattern.match(line)
                if match:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(2)
                    kind = match.group(1)
                    if kind == "bus":
                        cell.buses[pin] = None
                    continue
                stripped = line.strip()
                if stripped.startswith(("ff ", "ff(", "latch ", "latch(", "statetable", "memory")) \
                        or stripped.startswith("clock_gating_integrated_cell"):
                    cell.sequential = True
                    continue
                if pin is None:
                    continue
                if stripped.startswith("direction"):
                    direction = stripped.split(":")[1].strip(" ;")
                    if direction == "input":
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.append(pin)
                elif stripped.startswith("function"):
                    cell.functions[pin] = stripped.split(":", 1)[1].strip(" ;").strip('"')
                elif stripped.startswith("clock ") or stripped.startswith("clock:"):
                    if "true" in stripped:
                        cell.clocks.add(pin)
                elif stripped.startswith("bus_type") and pin in cell.buses:
                    cell.buses[pin] = stripped.split(":")[1].strip(" ;")
        for cell_name, cell in cells.items():
            for bus, type_name in list(cell.buses.items()):
                if isinstance(type_name, str) and type_name in widths:
                    cell.buses[bus] = tuple(widths[type_name])
    for cell in cells.values():
        if cell.outputs and not cell.functions:
            cell.sequential = True
        if cell.buses:
            cell.sequential = True
    return cells


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def truth_table(expression, pins):
    """Truth table of a Liberty function: bit i holds the value for the input
    code i, in which pin k is bit k."""
    size = 1 << len(pins)
    full = (1 << size) - 1
    values = {pin: var_mask(len(pins), index) for index, pin in enumerate(pins)}

    tokens = []
    position = 0
    text = expression.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {expression!r}")
        tokens.append(match.group(1))
        position = match.end()

    # adjacent operands are ANDed
    spaced = []
    for token in tokens:
        opens = token in ("(", "!") or re.match(r"[A-Za-z_01]", token)
        closes = spaced and (spaced[-1] in (")", "'") or re.match(r"[A-Za-z_01]", spaced[-1]))
        if opens and closes:
            spaced.append("*")
        spaced.append(token)
    tokens = spaced
    cursor = [0]

    def peek():
        return tokens[cursor[0]] if cursor[0] < len(tokens) else None

    def take():
        cursor[0] += 1
        return tokens[cursor[0] - 1]

    def parse_or():
        value = parse_xor()
        while peek() in ("+", "|"):
            take()
            value |= parse_xor()
        return value

    def parse_xor():
        value = parse_and()
        while peek() == "^":
            take()
            value ^= parse_and()
        return value

    def parse_and():
        value = parse_unary()
        while peek() in ("*", "&"):
            take()
            value &= parse_unary()
        return value

    def parse_unary():
        if peek() == "!":
            take()
            return full & ~parse_unary()
        value = parse_atom()
        while peek() == "'":
            take()
            value = full & ~value
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {expression!r}")
            return value
        if token in ("0", "1"):
            return full if token == "1" else 0
        if token not in values:
            raise ValueError(f"function {expression!r} names {token}, which is no input")
        return values[token]

    result = parse_or()
    if cursor[0] != len(tokens):
        raise ValueError(f"trailing tokens in {expression!r}")
    return result


def var_mask(count, index):
    mask = 0
    for code in range(1 << count):
        if code >> index & 1:
            mask |= 1 << code
    return mask


def full_mask(count):
    return (1 << (1 << count)) - 1


def cofactor(table, count, index, value):
    """The table with one input held, still written over all inputs."""
    mask = var_mask(count, index)
    shift = 1 << index
    if value:
        part = table & mask
        return part | part >> shift
    part = table & ~mask & full_mask(count)
    return part | part << shift


def quantify(table, count, indices, exists):
    for index in indices:
        low = cofactor(table, count, index, 0)
        high = cofactor(table, count, index, 1)
        table = low | high if exists else low & high
    return table


def restrict(table, count, indices):
    for index in indices:
        table = cofactor(table, count, index, 0)
    return table


def support(table, count):
    return [index for index in range(count)
            if cofactor(table, count, index, 0) != cofactor(table, count, index, 1)]


DECOMPOSED = {}


def decompose(table, count):
    """Disjoint-support decomposition into AND, OR and XOR of smaller parts,
    down to single inputs or blocks that do not split."""
    key = (table, count)
    if key in DECOMPOSED:
        return DECOMPOSED[key]
    full = full_mask(count)
    result = None
    if table == 0:
        result = ("constant", 0)
    elif table == full:
        result = ("constant", 1)
    else:
        inputs = support(table, count)
        if len(inputs) == 1:
            index = inputs[0]
            result = ("input", index)
            if table != var_mask(count, index):
                result = ("not", result)
        else:
            rest = inputs[1:]
            for choice in range((1 << len(rest)) - 1):
                first = [inputs[0]] + [rest[k] for k in range(len(rest)) if choice >> k & 1]
                second = [index for index in inputs if index not in first]
                left = quantify(table, count, second, True)
                right = quantify(table, count, first, True)
                if left & right == table:
                    result = ("and", [decompose(left, count), decompose(right, count)])
                    break
                left = quantify(table, count, second, False)
                right = quantify(table, count, first, False)
                if left | right == table:
                    result = ("or", [decompose(left, count), decompose(right, count)])
                    break
                left = restrict(table, count, second)
                right = restrict(table, count, first)
                if table & 1:
                    right ^= full
                if left ^ right == table:
                    result = ("xor", [decompose(left, count), decompose(right, count)])
                    break
            if result is None:
                result = ("block", table, inputs)
    DECOMPOSED[key] = result
    return result


def compact(table, count, inputs):
    """The table over the listed inputs only."""
    narrow = 0
    for code in range(1 << len(inputs)):
        wide = 0
        for position, index in enumerate(inputs):
            if code >> position & 1:
                wide |= 1 << index
        if table >> wide & 1:
            narrow |= 1 << code
    return narrow


def flip_input(table, count, index):
    mask = var_mask(count, index)
    shift = 1 << index
    return (table & mask) >> shift | (table & ~mask & full_mask(count)) << shift


def swap_inputs(table, count, first, second):
    swapped = 0
    for code in range(1 << count):
        if table >> code & 1:
            bit_first = code >> first & 1
            bit_second = code >> second & 1
            other = code & ~(1 << first) & ~(1 << second)
            other |= bit_first << second | bit_second << first
            swapped |= 1 << other
    return swapped


CLASSES = {}


def symmetry_classes(table, count):
    """Inputs that can trade places without changing the function."""
    key = (table, count)
    if key not in CLASSES:
        parent = list(range(count))

        def find(index):
            while parent[index] != index:
                index = parent[index]
            return index

        for first in range(count):
            for second in range(first + 1, count):
                if find(first) != find(second) and swap_inputs(table, count, first, second) == table:
                    parent[find(second)] = find(first)
        groups = defaultdict(list)
        for index in range(count):
            groups[find(index)].append(index)
        CLASSES[key] = [groups[root] for root in sorted(groups)]
    return CLASSES[key]


class Function:
    """One output of a combinational cell."""

    def __init__(self, cell, output):
        self.pins = sorted(cell.inputs)
        self.count = len(self.pins)
        self.table = truth_table(cell.functions[output], self.pins)
        self.tree = decompose(self.table, self.count)
        self.kind = "logic"
        if self.tree == ("input", 0) and self.count == 1:
            self.kind = "buffer"
        elif self.tree == ("not", ("input", 0)) and self.count == 1:
            self.kind = "inverter"


# ----------------------------------------------------------------------------
# Literal graph
# ----------------------------------------------------------------------------

FALSE, TRUE = 0, 1


def negate(literal):
    return literal ^ 1


class Graph:
    """Nodes shared by both netlists: leaves, n-input AND, n-input XOR and
    blocks that do not split. A literal is twice a node, plus one when the
    node is inverted. Equal literals are equal functions."""

    def __init__(self, width):
        self.keys = [("constant",)]
        self.ids = {("constant",): 0}
        self.width = width
        self.full = (1 << width) - 1
        self.values = [0]

    def node(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.keys)
            self.keys.append(key)
            self.values.append(None)
        return self.ids[key]

    def leaf(self, *key):
        return self.node(key) << 1

    def conjunction(self, literals):
        operands = set()
        pending = list(literals)
        while pending:
            literal = pending.pop()
            if literal == FALSE:
                return FALSE
            if literal == TRUE:
                continue
            key = self.keys[literal >> 1]
            if not literal & 1 and key[0] == "and":
                pending.extend(key[1])
                continue
            operands.add(literal)
        for literal in operands:
            if negate(literal) in operands:
                return FALSE
        if not operands:
            return TRUE
        if len(operands) == 1:
            return operands.pop()
        return self.node(("and", tuple(sorted(operands)))) << 1

    def parity(self, literals):
        inverted = 0
        counts = defaultdict(int)
        pending = list(literals)
        while pending:
            literal = pending.pop()
            inverted ^= literal & 1
            node = literal >> 1
            if node == 0:
                continue
            key = self.keys[node]
            if key[0] == "xor":
                pending.extend(operand << 1 for operand in key[1])
                continue
            counts[node] ^= 1
        operands = sorted(node for node, odd in counts.items() if odd)
        if not operands:
            return inverted
        if len(operands) == 1:
            return operands[0] << 1 | inverted
        return self.node(("xor", tuple(operands))) << 1 | inverted

    def block(self, table, inputs):
        """A block that does not split, over input literals."""
        count = len(inputs)
        inputs = list(inputs)
        for position, literal in enumerate(inputs):
            if literal & 1:
                table = flip_input(table, count, position)
                inputs[position] = negate(literal)
        for position, literal in enumerate(inputs):
            if literal == FALSE:
                held = cofactor(table, count, position, 0)
                return self.realize(decompose(held, count), inputs)
        inverted = table & 1
        if inverted:
            table ^= full_mask(count)
        ordered = list(inputs)
        for group in symmetry_classes(table, count):
            for position, literal in zip(group, sorted(inputs[index] for index in group)):
                ordered[position] = literal
        return self.node(("block", count, table, tuple(ordered))) << 1 | inverted

    def realize(self, tree, inputs):
        kind = tree[0]
        if kind == "constant":
            return TRUE if tree[1] else FALSE
        if kind == "input":
            return inputs[tree[1]]
        if kind == "not":
            return negate(self.realize(tree[1], inputs))
        if kind == "and":
            return self.conjunction([self.realize(part, inputs) for part in tree[1]])
        if kind == "or":
            return negate(self.conjunction([negate(self.realize(part, inputs)) for part in tree[1]]))
        if kind == "xor":
            return self.parity([self.realize(part, inputs) for part in tree[1]])
        table, positions = tree[1], tree[2]
        narrow = compact(table, len(inputs), positions)
        return self.block(narrow, [inputs[position] for position in positions])

    # simulation over random words, shared leaves get the same words
    def leaf_value(self, key):
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
        generator = random.Random(seed)
        chunk = self.width // 8
        value = 0
        # Two chunks hold every leaf near one common word, so that compares
        # of registers against macro outputs match and rare hits happen.
        common = random.Random(1).getrandbits(chunk)
        for index, (depth, high) in enumerate([(1, 0), (1, 1), (2, 0), (4, 0), (4, 1), (6, 0), (0, 6), (0, 4)]):
            word = (1 << chunk) - 1
            if depth == 0:
                noise = word
                for _ in range(high):
                    noise &= generator.getrandbits(chunk)
                word = common ^ noise
            else:
                for _ in range(depth):
                    word &= generator.getrandbits(chunk)
                if high:
                    word ^= (1 << chunk) - 1
            value |= word << (index * chunk)
        return value

    def value(self, literal):
        node = literal >> 1
        stack = [node]
        while stack:
            current = stack[-1]
            if self.values[current] is not None:
                stack.pop()
                continue
            key = self.keys[current]
            kind = key[0]
            if kind in ("and", "xor", "block"):
                operands = key[1] if kind != "block" else key[3]
                nodes = [operand >> 1 for operand in operands] if kind != "xor" else list(operands)
                missing = [other for other in nodes if self.values[other] is None]
                if missing:
                    stack.extend(missing)
                    continue
                if kind == "and":
                    result = self.full
                    for operand in operands:
                        result &= self.values[operand >> 1] ^ (self.full if operand & 1 else 0)
                elif kind == "xor":
                    result = 0
                    for operand in operands:
                        result ^= self.values[operand]
                else:
                    count, table = key[1], key[2]
                    words = [self.values[operand >> 1] ^ (self.full if operand & 1 else 0) for operand in operands]
                    result = 0
                    for code in range(1 << count):
                        if table >> code & 1:
                            term = self.full
                            for position, word in enumerate(words):
                                term &= word if code >> position & 1 else ~word
                            result |= term
                    result &= self.full
                self.values[current] = result
            else:
                self.values[current] = self.leaf_value(key)
            stack.pop()
        return self.values[node] ^ (self.full if literal & 1 else 0)

    # A miter of two literals for a SAT solver. Nodes deeper than the cut
    # are left free, so an unsatisfiable miter still proves them equal.
    def cnf(self, first, second, depth):
        numbers = {}
        clauses = []
        inner = set()
        level = [first >> 1, second >> 1]
        for step in range(depth + 1):
            following = []
            for node in level:
                if node in numbers:
                    continue
                numbers[node] = len(numbers) + 1
                if step == depth:
                    continue
                inner.add(node)
                key = self.keys[node]
                if key[0] == "and":
                    following.extend(operand >> 1 for operand in key[1])
                elif key[0] == "xor":
                    following.extend(key[1])
                elif key[0] == "block":
                    following.extend(operand >> 1 for operand in key[3])
            level = following
        extra = [len(numbers)]

        def literal_number(literal):
            number = numbers[literal >> 1]
            return -number if literal & 1 else number

        def fresh():
            extra[0] += 1
            return extra[0]

        def xor_clauses(left, right, out):
            clauses.extend([[-left, -right, -out], [left, right, -out],
                            [left, -right, out], [-left, right, out]])

        for node, number in numbers.items():
            key = self.keys[node]
            if node == 0:
                clauses.append([-number])
            elif node not in inner:
                continue
            elif key[0] == "and":
                operands = [literal_number(operand) for operand in key[1]]
                for operand in operands:
                    clauses.append([-number, operand])
                clauses.append([number] + [-operand for operand in operands])
            elif key[0] == "xor":
                operands = [numbers[operand] for operand in key[1]]
                current = operands[0]
                for operand in operands[1:-1]:
                    step = fresh()
                    xor_clauses(current, operand, step)
                    current = step
                xor_clauses(current, operands[-1], number)
            elif key[0] == "block":
                count, table = key[1], key[2]
                operands = [literal_number(operand) for operand in key[3]]
                for code in range(1 << count):
                    clause = [-operand if code >> position & 1 else operand
                              for position, operand in enumerate(operands)]
                    clause.append(number if table >> code & 1 else -number)
                    clauses.append(clause)
        one, two = literal_number(first), literal_number(second)
        clauses.append([one, two])
        clauses.append([-one, -two])
        lines = [f"p cnf {extra[0]} {len(clauses)}"]
        lines.extend(" ".join(map(str, clause)) + " 0" for clause in clauses)
        return "\n".join(lines) + "\n"


class Prover:
    """Equality of two literals. Alike in form is equal. Otherwise both must
    read the same new registers and agree in simulation; where simulation
    shows a value rarely (fewer than 1 in 64 patterns), a SAT solver must
    also prove them equal on their cones down to a fixed depth."""

    def __init__(self, graph, command, folder, depth=200):
        self.graph = graph
        self.command = shlex.split(command) if command else None
        self.folder = folder
        self.depth = depth
        self.results = {}
        self.calls = 0
        self.proved = 0
        self.new_leaves = set()
        self.reading = {}

    def reads_new(self, literal):
        node = literal >> 1
        if node in self.reading:
            return self.reading[node]
        stack = [node]
        while stack:
            current = stack[-1]
            if current in self.reading:
                stack.pop()
                continue
            key = self.graph.keys[current]
            if key[0] == "and":
                operands = [operand >> 1 for operand in key[1]]
            elif key[0] == "xor":
                operands = list(key[1])
            elif key[0] == "block":
                operands = [operand >> 1 for operand in key[3]]
            else:
                self.reading[current] = current in self.new_leaves
                stack.pop()
                continue
            missing = [operand for operand in operands if operand not in self.reading]
            if missing:
                stack.extend(missing)
                continue
            self.reading[current] = any(self.reading[operand] for operand in operands)
            stack.pop()
        return self.reading[node]

    def prove_equal(self, first, second):
        """Equality by a SAT proof over whole cones, where the words agree."""
        if first == second:
            return True
        if self.graph.value(first) != self.graph.value(second):
            return False
        if self.command is None:
            raise ValueError("a proof needs the SAT solver")
        key = (min(first, second), max(first, second))
        if key not in self.results:
            self.calls += 1
            path = os.path.join(self.folder, "miter.cnf")
            with open(path, "w") as stream:
                stream.write(self.graph.cnf(first, second, 100000))
            run = subprocess.run(self.command + [path, path + ".proof"], capture_output=True, text=True)
            if run.returncode not in (10, 20):
                raise ValueError(f"solver exit {run.returncode}: {run.stdout[-200:]} {run.stderr[-200:]}")
            self.results[key] = run.returncode == 20
            self.proved += self.results[key]
        return self.results[key]

    def equal(self, first, second):
        if first == second:
            return True
        value = self.graph.value(first)
        if value != self.graph.value(second) or self.reads_new(first) != self.reads_new(second):
            return False
        if self.command is None:
            ones = bin(value).count("1")
            rare = self.graph.width // 64
            return rare <= ones <= self.graph.width - rare
        key = (min(first, second), max(first, second))
        if key not in self.results:
            self.calls += 1
            path = os.path.join(self.folder, "miter.cnf")
            with open(path, "w") as stream:
                stream.write(self.graph.cnf(first, second, self.depth))
            run = subprocess.run(self.command + [path, path + ".proof"], capture_output=True, text=True)
            if run.returncode not in (10, 20):
                raise ValueError(f"solver exit {run.returncode}: {run.stdout[-200:]} {run.stderr[-200:]}")
            self.results[key] = run.returncode == 20
            self.proved += self.results[key]
        return self.results[key]


# ----------------------------------------------------------------------------
# Gate-level Verilog
# ----------------------------------------------------------------------------

CONSTANT = re.compile(r"^(\d*)'([bBhHdD])([0-9a-fA-FxXzZ_]+)$")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.read(path)

    @staticmethod
    def split_top(text, separator):
        parts = []
        depth = 0
        current = []
        index = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current.append(text[index:end])
                index = end
                continue
            if char in "({":
                depth += 1
            elif char in ")}":
                depth -= 1
            if char == separator and depth == 0:
                parts.append("".join(current))
                current = []
            else:
                current.append(char)
            index += 1
        if current:
            parts.append("".join(current))
        return parts

    @staticmethod
    def net_names(expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            names = []
            for part in Netlist.split_top(inner, ","):
                names.extend(Netlist.net_names(part))
            return names
        constant = CONSTANT.match(expression.replace(" ", ""))
        if constant:
            width = int(constant.group(1) or 1)
            base = {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()]
            digits = constant.group(3).replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["1'bx"] * width
            value = int(digits, base)
            return [f"1'b{value >> bit & 1}" for bit in reversed(range(width))]
        if expression.startswith("\\"):
            return [expression[1:].split()[0]]
        return [expression.replace(" ", "")]

    def read(self, path):
        with open(path, errors="replace") as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self.split_top(body, ";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                rest = statement[len(word):].strip()
                bits = None
                range_match = re.match(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*(.*)$", rest, re.S)
                if range_match:
                    high, low = int(range_match.group(1)), int(range_match.group(2))
                    bits = range(min(high, low), max(high, low) + 1)
                    rest = range_match.group(3)
                for name in rest.split(","):
                    name = name.strip().lstrip("\\").split()[0]
                    if bits is None:
                        self.ports[name] = word
                    else:
                        for bit in bits:
                            self.ports[f"{name}[{bit}]"] = word
                continue
            if word in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            if word == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(self.net_names(left), self.net_names(right)):
                    self.assigns.append((target, source))
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: cannot read statement {statement[:120]!r}")
            cell, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            pins = {}
            for connection in self.split_top(connections, ","):
                connection = connection.strip()
                if not connection:
                    continue
                pin_match = re.match(r"^\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)\s*$", connection, re.S)
                if not pin_match:
                    raise ValueError(f"{path}: positional connection in {name}")
                pins[pin_match.group(1)] = self.net_names(pin_match.group(2))
            self.instances[name] = (cell, pins)


# ----------------------------------------------------------------------------
# Netlist as literals
# ----------------------------------------------------------------------------


class View:
    """Drivers, loads and the literal of every net of one netlist."""

    def __init__(self, netlist, library, functions, graph, side, held=None):
        self.held = held or {}
        self.netlist = netlist
        self.library = library
        self.functions = functions
        self.graph = graph
        self.side = side
        self.driver = {}
        self.loads = defaultdict(list)
        self.bits = {}
        for name, (cell_name, pins) in netlist.instances.items():
            cell = library.get(cell_name)
            if cell is None:
                if any(nets for nets in pins.values()):
                    raise ValueError(f"{netlist.path}: cell {cell_name} of {name} is in no Liberty file")
                continue
            for pin, nets in pins.items():
                for bit, net in self.pin_bits(cell, pin, nets):
                    self.bits[(name, bit)] = net
                    if pin in cell.outputs:
                        self.driver[net] = (name, bit, pin)
                    else:
                        self.loads[net].append((name, bit))
        for target, source in netlist.assigns:
            self.driver[target] = ("=", source, None)
            self.loads[source].append(("=", target))
        self.memo = {}

    @staticmethod
    def pin_bits(cell, pin, nets):
        if pin in cell.buses:
            width = len(nets)
            return [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(nets)]
        return [(pin, net) for net in nets]

    def function(self, cell_name, output):
        key = (cell_name, output)
        if key not in self.functions:
            self.functions[key] = Function(self.library[cell_name], output)
        return self.functions[key]

    def is_logic(self, instance, pin):
        cell = self.library[self.netlist.instances[instance][0]]
        return not cell.sequential and pin in cell.functions

    def leaf(self, net):
        if net in ("1'b0", "1'b1"):
            return TRUE if net == "1'b1" else FALSE
        if net not in self.driver:
            if self.netlist.ports.get(net) == "input":
                return self.graph.leaf("port", net)
            return self.graph.leaf("undriven", self.side, net)
        return None

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            literal = self.leaf(current)
            if literal is not None:
                self.memo[current] = literal
                stack.pop()
                continue
            instance, bit, pin = self.driver[current]
            if instance == "=":
                if bit in self.memo:
                    self.memo[current] = self.memo[bit]
                    stack.pop()
                else:
                    stack.append(bit)
                continue
            if not self.is_logic(instance, pin):
                held = self.held.get((instance, bit))
                self.memo[current] = held if held is not None else self.graph.leaf("register", instance, bit)
                stack.pop()
                continue
            cell_name, pins = self.netlist.instances[instance]
            function = self.function(cell_name, pin)
            inputs = [pins.get(name, [None])[0] for name in function.pins]
            missing = [source for source in inputs if source is not None and source not in self.memo]
            if missing:
                if len(stack) > 500000:
                    raise ValueError(f"{self.netlist.path}: loop through {current}")
                stack.extend(missing)
                continue
            literals = [self.memo[source] if source is not None
                        else self.graph.leaf("open", self.side, instance, name)
                        for source, name in zip(inputs, function.pins)]
            self.memo[current] = self.graph.realize(function.tree, literals)
            stack.pop()
        return self.memo[net]


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

SCAN_TWIN = {
    "DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
    "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L",
    "DFFHQNx3_ASAP7_75t_L": "SDFHx3_ASAP7_75t_L",
}

INVERTER = "INVx1_ASAP7_75t_L"
SCAN_INPUTS = ("SI", "SE")
BUFFER = "BUFx2_ASAP7_75t_L"


def clock_root(view, net):
    """The port or cell behind a clock net, through buffers and inverters."""
    for _ in range(200):
        if net not in view.driver:
            return f"port:{net}"
        instance, bit, pin = view.driver[net]
        if instance == "=":
            net = bit
            continue
        if not view.is_logic(instance, pin):
            return f"cell:{instance}"
        cell_name, pins = view.netlist.instances[instance]
        function = view.function(cell_name, pin)
        if function.kind not in ("buffer", "inverter"):
            return f"cell:{instance}"
        net = pins[function.pins[0]][0]
    raise ValueError(f"clock net {net} has no root within 200 cells")


class Patch:
    """Edits that make the base compute what the patched netlist computes."""

    def __init__(self, base, patched, library, keep_ports, solver, folder):
        self.base = base
        self.patched = patched
        self.library = library
        self.keep_ports = keep_ports
        self.graph = Graph(2048)
        self.functions = {}
        self.old = View(base, library, self.functions, self.graph, "base")
        self.original = self.old
        self.new = View(patched, library, self.functions, self.graph, "patched")
        self.prover = Prover(self.graph, solver, folder)
        self.edits = []
        self.summary = defaultdict(int)
        self.added = []
        self.sourced = set()
        self.released = set()
        self.counter = 0
        self.constants = {}
        self.built = {}
        self.index = {}
        self.by_value = defaultdict(list)
        self.journal = None
        self.forbidden = set()
        self.candidates = 600
        self.method = "roots"
        self.rounds = 2
        self.rectify_left = False
        self.rewire = set()
        self.rare = {}
        self.substituted = []
        self.summary_roots = []
        self.moved_loads = []
        self.root_lows = set()

    def fresh(self, prefix):
        self.counter += 1
        return f"eco_{prefix}_{self.counter}"

    def sequential(self, netlist, name):
        cell = self.library.get(netlist.instances[name][0])
        return cell is not None and cell.sequential

    # ------------------------------------------------------------------------
    # Base nets by the value they carry now
    # ------------------------------------------------------------------------

    def offer(self, literal, net):
        # A port's own net is taken only where no buffer copies it, so that
        # new logic reads an input behind its port buffer.
        if literal in self.index:
            present = self.index[literal]
            if self.base.ports.get(present) != "input" or net in self.base.ports:
                return
        self.index[literal] = net
        if literal >> 1:
            self.by_value[self.graph.value(literal)].append(literal)
        if self.journal is not None:
            self.journal.append(literal)

    def begin(self):
        self.journal = []
        return (len(self.edits), len(self.added), self.counter, dict(self.built),
                dict(self.constants), set(self.sourced))

    def undo(self, mark):
        for literal in self.journal:
            self.index.pop(literal, None)
            if literal >> 1:
                values = self.by_value.get(self.graph.value(literal))
                if values and literal in values:
                    values.remove(literal)
        del self.edits[mark[0]:]
        del self.added[mark[1]:]
        self.counter = mark[2]
        self.built, self.constants, self.sourced = mark[3], mark[4], mark[5]
        self.journal = None

    def lookup(self, literal):
        """A base net that carries this literal, by form or by proof."""
        if literal in self.index and self.index[literal] not in self.forbidden:
            return self.index[literal]
        value = self.graph.value(literal)
        if value in (0, self.graph.full):
            return self.rare_lookup(literal)
        for candidate in self.by_value.get(value, [])[:3]:
            if self.index[candidate] in self.forbidden:
                continue
            if self.prover.equal(candidate, literal):
                self.summary["nets found by proof"] += 1
                return self.index[candidate]
        return None

    def support_nodes(self, literal, limit=4000):
        """The leaf nodes that a literal reads, or None past the limit."""
        found = set()
        stack = [literal >> 1]
        seen = set()
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if len(seen) > limit:
                return None
            key = self.graph.keys[node]
            if key[0] == "and":
                stack.extend(operand >> 1 for operand in key[1])
            elif key[0] == "xor":
                stack.extend(key[1])
            elif key[0] == "block":
                stack.extend(operand >> 1 for operand in key[3])
            elif key[0] != "constant":
                found.add(node)
        return found

    def leaf_net(self, node):
        """The base net of a register, macro or port leaf, else None."""
        key = self.graph.keys[node]
        if key[0] == "register":
            return self.old.bits.get((key[1], key[2]))
        if key[0] == "port" and self.base.ports.get(key[1]) == "input":
            return key[1]
        return None

    def base_fanout(self, net, limit):
        """Logic nets of the base that read this net, or None past the limit."""
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, bit in self.old.loads.get(current, []):
                if instance == "=":
                    outputs = [bit]
                elif instance in self.base.instances:
                    cell_name, pins = self.base.instances[instance]
                    outputs = [other for pin in self.library[cell_name].outputs
                               if self.old.is_logic(instance, pin) for other in pins.get(pin, [])]
                else:
                    continue
                for other in outputs:
                    if other not in seen:
                        seen.add(other)
                        if len(seen) > limit:
                            return None
                        pending.append(other)
        return seen

    def rare_lookup(self, literal):
        """A base net for a literal that random words seldom or never set:
        searched among the nets behind its leaf of smallest fanout, with the
        same leaves, and proved equal. Found inverted, it is kept for the
        inverse and None returned."""
        node = literal >> 1
        if node == 0 or self.prover.command is None:
            return None
        if node not in self.rare:
            self.rare[node] = None
            support = self.support_nodes(node << 1)
            if support and not any(leaf in self.prover.new_leaves for leaf in support):
                best = None
                for leaf in sorted(support)[:12]:
                    net = self.leaf_net(leaf)
                    if net is None:
                        continue
                    cone = self.base_fanout(net, 3000 if best is None else len(best))
                    if cone is not None and (best is None or len(cone) < len(best)):
                        best = cone
                if best is not None:
                    value = self.graph.value(node << 1)
                    full = self.graph.full
                    tried = 0
                    for net in sorted(best):
                        if net in self.forbidden or net not in self.old.driver:
                            continue
                        have = self.old.of(net)
                        if self.graph.value(have) not in (value, full ^ value):
                            continue
                        if self.support_nodes(have, 20000) != support:
                            continue
                        phase = 0 if self.graph.value(have) == value else 1
                        tried += 1
                        if self.prover.prove_equal(have, (node << 1) | phase):
                            self.rare[node] = (net, phase)
                            self.summary["nets found by leaves"] += 1
                            break
                        if tried >= 6:
                            break
        found = self.rare[node]
        if found is None or found[0] in self.forbidden:
            return None
        net, phase = found
        return net if (literal & 1) == phase else None

    def order(self):
        """Base nets, each after the nets its driver reads."""
        done = set()
        ordered = []
        for start in list(self.old.driver) + [port for port, kind in self.base.ports.items() if kind == "input"]:
            if start in done:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if expanded:
                    done.add(net)
                    ordered.append(net)
                    continue
                stack.append((net, True))
                for source in self.inputs_of(net):
                    if source not in done:
                        stack.append((source, False))
        return ordered

    def inputs_of(self, net):
        driver = self.old.driver.get(net)
        if driver is None:
            return []
        if driver[0] == "=":
            return [driver[1]]
        if not self.old.is_logic(driver[0], driver[2]):
            return []
        cell_name, pins = self.base.instances[driver[0]]
        function = self.old.function(cell_name, driver[2])
        return [pins[pin][0] for pin in function.pins if pins.get(pin)]

    # ------------------------------------------------------------------------
    # New cells
    # ------------------------------------------------------------------------

    def cell(self, master, connections):
        name = self.fresh("cell")
        self.edits.append(("cell", name, master))
        for pin, net in connections:
            self.edits.append(("connect", name, pin, net))
        self.added.append(name)
        return name

    def new_net(self):
        net = self.fresh("net")
        self.edits.append(("net", net))
        return net

    def inverter(self, source):
        net = self.new_net()
        self.cell(INVERTER, [("A", source), ("Y", net)])
        self.sourced.add(source)
        return net

    def constant(self, literal):
        if literal not in self.constants:
            net = self.new_net()
            master, pin = ("TIEHIx1_ASAP7_75t_L", "H") if literal == TRUE else ("TIELOx1_ASAP7_75t_L", "L")
            self.cell(master, [(pin, net)])
            self.constants[literal] = net
        return self.constants[literal]

    def implement(self, net):
        """A base net that carries what this net of the patched netlist carries,
        made from nets that already carry their final values."""
        literal = self.new.of(net)
        if literal in (FALSE, TRUE):
            return self.constant(literal)
        found = self.lookup(literal)
        if found is not None:
            return found
        if net in self.built:
            return self.built[net]
        inverse = self.lookup(negate(literal))
        if inverse is not None:
            result = self.inverter(inverse)
        else:
            driver = self.new.driver.get(net)
            if driver is None:
                raise ValueError(f"{net} of the patched netlist has no driver and no base counterpart")
            if driver[0] == "=":
                return self.implement(driver[1])
            instance, bit, output = driver
            if not self.new.is_logic(instance, output):
                raise ValueError(f"register {instance} of the patched netlist is missing in the base")
            cell_name, pins = self.patched.instances[instance]
            function = self.new.function(cell_name, output)
            if function.kind == "buffer":
                return self.implement(pins[function.pins[0]][0])
            connections = []
            for pin in sorted(self.library[cell_name].inputs):
                nets = pins.get(pin)
                if nets:
                    source = self.implement(nets[0])
                    connections.append((pin, source))
                    self.sourced.add(source)
            result = self.new_net()
            connections.append((output, result))
            self.cell(cell_name, connections)
        self.built[net] = result
        self.offer(literal, result)
        return result

    # ------------------------------------------------------------------------
    # Endpoints
    # ------------------------------------------------------------------------

    def endpoints(self, new_sequential, old_sequential):
        points = []
        for name in sorted(new_sequential):
            cell_name, pins = self.patched.instances[name]
            cell = self.library[cell_name]
            for pin in cell.inputs:
                if pin in cell.clocks:
                    continue
                for bit, net in View.pin_bits(cell, pin, pins.get(pin, [])):
                    current = self.old.bits.get((name, bit)) if name in old_sequential else None
                    points.append((name, bit, current, net))
        for port, kind in sorted(self.patched.ports.items()):
            if kind != "output" or any(fnmatch.fnmatchcase(port, pattern) for pattern in self.keep_ports):
                continue
            points.append(("port", port, port, port))
        return points

    def run(self):
        new_sequential = {name for name in self.patched.instances if self.sequential(self.patched, name)}
        # Spare flops stand in the base for later changes and are no register
        # of either revision, so they are neither compared nor removed.
        old_sequential = {name for name in self.base.instances
                          if self.sequential(self.base, name) and not name.startswith("spare_")}
        added_registers = sorted(new_sequential - old_sequential)
        removed_registers = sorted(old_sequential - new_sequential)

        # every kept register keeps its clock
        for name in sorted(new_sequential & old_sequential):
            cell_new = self.library[self.patched.instances[name][0]]
            cell_old = self.library[self.base.instances[name][0]]
            for pin in sorted(cell_new.clocks & cell_old.clocks):
                net_new = self.new.bits.get((name, pin))
                net_old = self.old.bits.get((name, pin))
                if net_new is None or net_old is None:
                    continue
                if clock_root(self.new, net_new) != clock_root(self.old, net_old):
                    raise ValueError(f"the clock of {name} changed from {clock_root(self.old, net_old)} "
                                     f"to {clock_root(self.new, net_new)}")

        # new registers, first, so that logic may read them
        for name in added_registers:
            cell_name, pins = self.patched.instances[name]
            cell = self.library[cell_name]
            master = SCAN_TWIN.get(cell_name)
            if master is None:
                raise ValueError(f"new register {name} is a {cell_name}, which has no scan twin")
            root = clock_root(self.new, pins[sorted(cell.clocks)[0]][0])
            self.edits.append(("flop", name, master, root))
            self.added.append(name)
            self.summary["registers added"] += 1
            for pin in cell.outputs:
                for bit, net in View.pin_bits(cell, pin, pins.get(pin, [])):
                    created = self.new_net()
                    self.edits.append(("connect", name, bit, created))
                    literal = self.new.of(net)
                    self.offer(literal, created)
                    self.prover.new_leaves.add(literal >> 1)

        # Every base net by its value, then the endpoints: those that differ
        # are fixed by a few nets driven anew where possible, else rewired.
        for net in self.order():
            self.offer(self.old.of(net), net)
        points = self.endpoints(new_sequential, old_sequential)
        if self.method == "roots" and not self.rectify_left:
            self.roots(points, added_registers)
            self.keep_old_loads()
            self.unchain()
            edited = apply_edits(self.base, self.library, self.edits)
            view = View(edited, self.library, self.functions, self.graph, "edited")
            # Endpoints that the proof of the edits named as differing are
            # rewired to copies of their patched logic.
            # A register of an array that differs brings its siblings, which
            # the checker names one at a time otherwise.
            arrays = {(re.sub(r"\[\d+\]", "[]", name), bit) for name, bit in self.rewire if name != "port"}
            left = []
            for point in points:
                name, bit, current, net = point
                if current is None:
                    continue
                if (name, bit) in self.rewire or (re.sub(r"\[\d+\]", "[]", name), bit) in arrays:
                    have_net = bit if name == "port" else view.bits.get((name, bit))
                    left.append((name, bit, have_net, net))
            progress(f"{len(left)} endpoints named by the proof, rewired")
            # the rewiring reads the edited netlist, every net indexed by what
            # it carries there, since nets behind the roots carry new values
            self.base = edited
            self.old = view
            self.rare = {}
            self.index = {}
            self.by_value = defaultdict(list)
            for net in self.order():
                self.offer(self.old.of(net), net)
        elif self.method == "roots":
            self.roots(points, added_registers)
            # what the roots leave is rectified on the edited netlist, with
            # every net indexed by what it carries there
            edited = apply_edits(self.base, self.library, self.edits)
            self.base = edited
            self.old = View(edited, self.library, self.functions, self.graph, "edited")
            self.rare = {}
            self.index = {}
            self.by_value = defaultdict(list)
            for net in self.order():
                self.offer(self.old.of(net), net)
            points = self.endpoints(new_sequential, old_sequential)
            left = self.rectify(points)
            progress(f"rectified: {len(left)} endpoints left")
        else:
            left = self.rectify(points)
        left += [point for point in points if point[2] is None]
        self.summary["endpoints rewired"] = len(left)
        changed = left

        self.endpoint_cost = []
        for name, bit, current, net in changed:
            before = len(self.added)
            source = None
            if self.method == "roots" and current is not None:
                lows = [(self.old.of(current), current)] if current in self.old.driver else []
                source = self.shannon(net, lows)
            if source is None:
                source = self.implement(net)
            self.endpoint_cost.append((name, bit, len(self.added) - before))
            if source == current:
                continue
            self.sourced.add(source)
            if name == "port":
                instance, driver_bit, pin = self.old.driver[bit]
                self.edits.append(("disconnect", instance, driver_bit))
                self.cell(BUFFER, [("A", source), ("Y", bit)])
                self.old.loads[bit] = []
                self.released.add(bit)
                continue
            self.edits.append(("connect", name, bit, source))
            if current is not None:
                self.old.loads[current] = [load for load in self.old.loads[current] if load != (name, bit)]
                self.released.add(current)

        # gates that now drive nothing
        added_names = set(self.added)
        removed = []
        gone = set()
        pending = list(self.released)
        for name in removed_registers:
            cell = self.library[self.base.instances[name][0]]
            for pin in cell.inputs:
                net = self.old.bits.get((name, pin))
                if net is not None:
                    self.old.loads[net] = [load for load in self.old.loads[net] if load[0] != name]
                    pending.append(net)
        while pending:
            net = pending.pop()
            if net in self.base.ports or self.old.loads.get(net) or net in self.sourced:
                continue
            driver = self.old.driver.get(net)
            if driver is None or driver[0] == "=" or driver[0] in gone or driver[0] not in self.base.instances:
                continue
            instance = driver[0]
            if instance in added_names or not self.old.is_logic(instance, driver[2]):
                continue
            cell_name, pins = self.base.instances[instance]
            cell = self.library[cell_name]
            outputs = [self.current_output(instance, output) for output in cell.outputs]
            if any(self.old.loads.get(other) or other in self.base.ports or other in self.sourced
                   for other in outputs if other is not None):
                continue
            removed.append(instance)
            gone.add(instance)
            for pin in cell.inputs:
                for source in pins.get(pin, []):
                    self.old.loads[source] = [load for load in self.old.loads[source] if load[0] != instance]
                    pending.append(source)
        for name in removed_registers:
            self.edits.append(("unflop", name))
        for instance in removed:
            self.edits.append(("remove", instance))
        self.summary["registers removed"] = len(removed_registers)
        self.summary["gates removed"] = len(removed)
        self.summary["cells added"] = len(self.added)
        self.summary["proofs tried"] = self.prover.calls
        self.summary["proofs found"] = self.prover.proved
        return changed

    # ------------------------------------------------------------------------
    # Rectification by simulation
    # ------------------------------------------------------------------------

    def tree_value(self, tree, words):
        full = self.graph.full
        kind = tree[0]
        if kind == "constant":
            return full if tree[1] else 0
        if kind == "input":
            return words[tree[1]]
        if kind == "not":
            return full ^ self.tree_value(tree[1], words)
        if kind == "and":
            result = full
            for part in tree[1]:
                result &= self.tree_value(part, words)
            return result
        if kind == "or":
            result = 0
            for part in tree[1]:
                result |= self.tree_value(part, words)
            return result
        if kind == "xor":
            result = 0
            for part in tree[1]:
                result ^= self.tree_value(part, words)
            return result
        table, positions = tree[1], tree[2]
        narrow = compact(table, len(words), positions)
        inputs = [words[position] for position in positions]
        result = 0
        for code in range(1 << len(inputs)):
            if narrow >> code & 1:
                term = full
                for index, word in enumerate(inputs):
                    term &= word if code >> index & 1 else full ^ word
                result |= term
        return result

    def simulate(self, nets, values):
        """Values of base nets, in order, from their drivers' inputs."""
        for net in nets:
            driver = self.old.driver.get(net)
            if driver is None:
                values[net] = self.graph.value(self.old.of(net))
                continue
            if driver[0] == "=":
                values[net] = values[driver[1]]
                continue
            if driver[0] not in self.cells or not self.old.is_logic(driver[0], driver[2]):
                values.setdefault(net, self.graph.value(self.old.of(net)))
                continue
            cell_name, pins = self.cells[driver[0]]
            function = self.old.function(cell_name, driver[2])
            words = [values.get(pins[pin][0], 0) if pins.get(pin) else 0 for pin in function.pins]
            values[net] = self.tree_value(function.tree, words)

    def fanout(self, net, limit=4000):
        """Base nets whose value follows this one, in order."""
        seen = {net}
        pending = [net]
        while pending and len(seen) < limit:
            current = pending.pop()
            for instance, bit in self.old.loads.get(current, []):
                if instance == "=":
                    outputs = [bit]
                elif instance in self.cells and self.old.is_logic(instance, self.cell_outputs(instance)[0]):
                    cell_name, pins = self.cells[instance]
                    outputs = [other for pin in self.library[cell_name].outputs for other in pins.get(pin, [])]
                else:
                    continue
                for other in outputs:
                    if other not in seen:
                        seen.add(other)
                        pending.append(other)
        return sorted(seen, key=lambda other: self.position.get(other, 0))

    def cell_outputs(self, instance):
        return self.library[self.cells[instance][0]].outputs

    def search(self, care_on, care_off, cone):
        """Nets, of the base first and then of the patched netlist, whose value
        covers care_on and misses care_off, as (cost, kind, net, inverted)."""
        full = self.graph.full
        found = []
        for net, value in self.values.items():
            if net in cone or net in self.base.ports and self.base.ports[net] == "output":
                continue
            if value & care_on == care_on and not value & care_off:
                found.append((0, "base", net, False))
                break
        for net, value in self.values.items():
            if net in cone:
                continue
            inverse = full ^ value
            if inverse & care_on == care_on and not inverse & care_off:
                found.append((1, "base", net, True))
                break
        for net in self.new.driver:
            value = self.graph.value(self.new.of(net))
            if value & care_on == care_on and not value & care_off:
                found.append((2, "patched", net, False))
                break
        return sorted(found)

    def rectify_net(self, net, care_on, care_off, cone):
        """Drive a base net anew so that it is 1 on care_on and 0 on care_off,
        as the old value gated by one more net, or as one net alone."""
        full = self.graph.full
        old = self.values[net]
        choices = []
        if not care_on & ~old & full:
            choices.append(("AND", care_on, care_off & old))
        if not care_off & old:
            choices.append(("OR", care_on & ~old & full, care_off))
        best = None
        for kind, on, off in choices:
            for cost, side, other, inverted in self.search(on, off, cone):
                option = (cost + 1, kind, side, other, inverted)
                if best is None or option < best:
                    best = option
                break
        for cost, side, other, inverted in self.search(care_on, care_off, cone):
            option = (cost, "ONE", side, other, inverted)
            if best is None or option < best:
                best = option
            break
        if best is None:
            return None
        cost, kind, side, other, inverted = best
        mark = self.begin()
        self.forbidden = set(cone)
        try:
            source = self.implement(other) if side == "patched" else other
        finally:
            self.forbidden = set()
        if source in cone:
            self.undo(mark)
            return None
        value = self.graph.value(self.new.of(other)) if side == "patched" else self.values[other]
        if inverted:
            source = self.inverter(source)
            value = full ^ value
        self.journal = None
        instance, bit, pin = self.old.driver[net]
        kept = self.new_net()
        self.edits.append(("connect", instance, bit, kept))
        self.old.driver[kept] = (instance, bit, pin)
        self.old.loads[kept] = []
        self.released.add(kept)
        if kind == "ONE":
            self.cell(BUFFER, [("A", source), ("Y", net)])
            self.sourced.add(source)
            return value
        self.cell(f"{kind}2x2_ASAP7_75t_L", [("A", kept), ("B", source), ("Y", net)])
        self.sourced.update([kept, source])
        return old & value if kind == "AND" else old | value

    # Both netlists run on the same random words. An endpoint whose words
    # differ is fixed by driving a base net behind it anew: the net whose
    # words, flipped where that helps some endpoint and hurts none, fix the
    # most endpoints. Its new value is its old one gated by one more net, or
    # one net alone, of the base first. Words that are rarely 1 or 0 pass
    # only with a SAT proof, so a rare event is not taken for equality.
    def rectify(self, points):
        """Fix differing endpoints by driving a few base nets anew."""
        full = self.graph.full
        ordered = self.order()
        self.position = {net: index for index, net in enumerate(ordered)}
        self.cells = self.base.instances
        self.values = {}
        self.simulate(ordered, self.values)
        self.reader = defaultdict(list)
        wanted = {}
        for index, (name, bit, current, net) in enumerate(points):
            if current is None:
                continue
            self.reader[current].append(index)
            wanted[index] = self.graph.value(self.new.of(net))

        def differing():
            return {index for index, (name, bit, current, net) in enumerate(points)
                    if current is not None and self.values[current] != wanted[index]}

        wrong = differing()
        self.summary["endpoints that differ"] = len(wrong)
        tried = set()
        for _ in range(200):
            if not wrong:
                break
            # nets behind the differing endpoints, near ones first, taken in
            # turn from each endpoint so that every part of the change is seen
            layers = []
            for index in sorted(wrong):
                level = [points[index][2]]
                seen = set(level)
                found = []
                for depth in range(8):
                    following = []
                    for net in level:
                        found.append(net)
                        for source in self.inputs_of(net):
                            if source not in seen and source in self.old.driver:
                                seen.add(source)
                                following.append(source)
                    level = following
                layers.append(found)
            candidates = []
            taken = set()
            for step in range(max((len(found) for found in layers), default=0)):
                for found in layers:
                    if step < len(found) and found[step] not in taken:
                        taken.add(found[step])
                        candidates.append(found[step])
                if len(candidates) > self.candidates:
                    break
            best = None
            for net in candidates[:self.candidates]:
                driver = self.old.driver.get(net)
                if net in tried or driver is None or driver[0] == "=" or driver[0] not in self.base.instances \
                        or not self.old.is_logic(driver[0], driver[2]) or net in self.base.ports:
                    continue
                cone = self.fanout(net)
                trial = dict((other, self.values[other]) for other in cone)
                trial[net] = full ^ self.values[net]
                self.simulate(cone[1:], trial)
                harmless, needed = full, 0
                reached = []
                for other in cone:
                    for index in self.reader.get(other, []):
                        keep_right = full ^ (self.values[other] ^ wanted[index])
                        flip_right = full ^ (trial[other] ^ wanted[index])
                        harmless &= full ^ (keep_right & ~flip_right)
                        needed |= flip_right & ~keep_right
                        reached.append((other, index))
                flips = needed & harmless
                if not flips:
                    continue
                trial = dict((other, self.values[other]) for other in cone)
                trial[net] = self.values[net] ^ flips
                self.simulate(cone[1:], trial)
                fixed = sum(1 for other, index in reached
                            if index in wrong and trial[other] == wanted[index])
                if not fixed:
                    continue
                score = (fixed, -len(cone))
                if best is None or score > best[0]:
                    best = (score, net, cone, harmless, flips)
            if best is None:
                break
            score, net, cone, harmless, flips = best
            tried.add(net)
            old = self.values[net]
            target = old ^ flips
            care = (full ^ harmless) | flips
            care_on = target & care
            care_off = (full ^ target) & care
            value = self.rectify_net(net, care_on, care_off, set(cone))
            if value is None:
                continue
            self.values[net] = value
            self.simulate(cone[1:], self.values)
            self.summary["nets driven anew"] += 1
            wrong = differing()
        return [points[index] for index in sorted(wrong)]

    # ------------------------------------------------------------------------
    # Substitution at the roots of the change
    # ------------------------------------------------------------------------

    def leaves(self, literal, limit=20000):
        """Names of the registers, macros and ports that a literal reads."""
        names = set()
        stack = [literal >> 1]
        seen = set()
        while stack and len(seen) < limit:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            key = self.graph.keys[node]
            if key[0] == "and":
                stack.extend(operand >> 1 for operand in key[1])
            elif key[0] == "xor":
                stack.extend(key[1])
            elif key[0] == "block":
                stack.extend(operand >> 1 for operand in key[3])
            elif key[0] == "register":
                names.add(re.sub(r"\[\d+\]|\$_\w+", "", key[1]))
            elif key[0] == "port":
                names.add(re.sub(r"\[\d+\]", "", key[1]))
        return sorted(names)

    def patched_inputs(self, net):
        driver = self.new.driver.get(net)
        if driver is None:
            return []
        if driver[0] == "=":
            return [driver[1]]
        if not self.new.is_logic(driver[0], driver[2]):
            return []
        cell_name, pins = self.patched.instances[driver[0]]
        function = self.new.function(cell_name, driver[2])
        return [pins[pin][0] for pin in function.pins if pins.get(pin)]

    def patched_order(self):
        done = set()
        ordered = []
        for start in self.new.driver:
            if start in done:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if expanded:
                    done.add(net)
                    ordered.append(net)
                    continue
                stack.append((net, True))
                for source in self.patched_inputs(net):
                    if source not in done:
                        stack.append((source, False))
        return ordered

    def follower(self, net):
        """The net that a buffer or an inverter on this base net reads, else None."""
        driver = self.old.driver.get(net)
        if driver is None or driver[0] == "=" or not self.old.is_logic(driver[0], driver[2]):
            return None
        cell_name, pins = self.base.instances[driver[0]]
        function = self.old.function(cell_name, driver[2])
        if function.kind in ("buffer", "inverter") and pins.get(function.pins[0]):
            return pins[function.pins[0]][0]
        return None

    def carriers(self, literal, by_literal):
        """Base nets that carry the literal or its inverse, as (net, inverted),
        leaving out copies made by buffers and inverters of another one."""
        found = {}
        for candidate, inverted in ((literal, False), (negate(literal), True)):
            for net in by_literal.get(candidate, []):
                found[net] = inverted
            value = self.graph.value(candidate)
            if value in (0, self.graph.full):
                if not by_literal.get(candidate) and not self.prover.reads_new(candidate):
                    rare = self.rare_lookup(candidate)
                    if rare is not None:
                        found[rare] = inverted
                continue
            for other in self.by_value.get(value, [])[:16]:
                if other == candidate or other not in by_literal:
                    continue
                if self.prover.equal(other, candidate):
                    for net in by_literal[other]:
                        found[net] = inverted
        result = []
        for net, inverted in sorted(found.items()):
            source = self.follower(net)
            if source is not None and source in found:
                continue
            if net in self.base.ports:
                continue
            result.append((net, inverted))
        return result

    def agrees(self, have, wanted, original):
        """An endpoint that carries what the patched netlist wants: by its
        words, and by a proof where the change or the edits reach it."""
        if have == wanted:
            return True
        if self.graph.value(have) != self.graph.value(wanted):
            return False
        if have == original and not self.prover.reads_new(wanted):
            return True
        return self.prover.prove_equal(have, wanted)

    def original_at(self, name, bit):
        net = bit if name == "port" else self.original.bits.get((name, bit))
        return self.original.of(net) if net is not None else None

    def new_support(self, literal):
        """The new registers, as (name, pin), that a literal reads."""
        found = set()
        stack = [literal >> 1]
        seen = set()
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            key = self.graph.keys[node]
            if key[0] == "and":
                stack.extend(operand >> 1 for operand in key[1])
            elif key[0] == "xor":
                stack.extend(key[1])
            elif key[0] == "block":
                stack.extend(operand >> 1 for operand in key[3])
            elif key[0] == "register" and (key[1], key[2]) in self.held:
                found.add((key[1], key[2]))
        return found

    def carrier_of(self, literal):
        """A net of the edited base that carries the literal, made with an
        inverter where only its inverse is there, else None."""
        if literal in (TRUE, FALSE):
            return self.constant(literal)
        found = self.lookup(literal)
        if found is not None:
            return found
        inverse = self.lookup(negate(literal))
        if inverse is None:
            return None
        net = self.inverter(inverse)
        self.offer(literal, net)
        return net

    def gate(self, master, inputs):
        net = self.new_net()
        self.cell(master, list(inputs) + [("Y", net)])
        self.sourced.update(source for pin, source in inputs)
        return net

    def shannon(self, net, lows=None):
        """A net of the patched netlist that reads one new register, made in
        the base from a base net n0 and at most two cells: n = n0 & (q0 | y)
        or n0 | (!q0 & y), or with y left out, where q0 is the new register at
        its held value and y a base net or a copy of a patched one. n0 is
        first what a base net carries after the edits so far (lows, given by
        the caller), then the net's value with the new register held."""
        literal = self.new.of(net)
        self.near_patched = []
        support = self.new_support(literal)
        if len(support) != 1:
            if os.environ.get("ECO_DEBUG"):
                progress(f"shannon {net}: {len(support)} new registers")
            return None
        key = support.pop()
        hold = self.held[key]
        leaf = self.graph.leaf("register", *key)
        zero_cond = leaf if hold == TRUE else negate(leaf)
        self.flip.held = dict(self.held)
        self.flip.held[key] = negate(hold)
        self.flip.memo = {}
        low = self.zero.of(net)
        high = self.flip.of(net)
        tried_lows = set()
        for given_low, given_net in list(lows or []) + [(low, None)]:
            if given_low in tried_lows:
                continue
            tried_lows.add(given_low)
            low_net = given_net if given_net is not None else self.carrier_of(given_low)
            if low_net is None:
                if os.environ.get("ECO_DEBUG"):
                    progress(f"shannon {net}: no base net for the low cofactor")
                continue
            extra = self.extra_candidates(given_low, high)
            result = self.shannon_with(net, literal, given_low, low_net, high, zero_cond, leaf,
                                       given_low != low, extra)
            if result is not None:
                return result
        return None

    def extra_candidates(self, low, high):
        """Base nets that read the leaves that the high cofactor reads and the
        low one does not, and no others that it does not read: where the
        term that the change adds may stand in the base."""
        if high in (TRUE, FALSE):
            return []
        high_support = self.support_nodes(high, 20000)
        low_support = self.support_nodes(low, 20000) if low not in (TRUE, FALSE) else set()
        if high_support is None or low_support is None:
            return []
        extra = high_support - low_support - self.prover.new_leaves
        if not extra or len(extra) > 400:
            return []
        best = None
        best_leaf = None
        for node in sorted(extra)[:12]:
            leaf_net = self.leaf_net(node)
            if leaf_net is None:
                continue
            cone = self.base_fanout(leaf_net, 3000 if best is None else len(best))
            if cone is not None and (best is None or len(cone) < len(best)):
                best, best_leaf = cone, leaf_net
        if best is None:
            return []
        found = []
        if os.environ.get("ECO_DEBUG"):
            progress(f"  cone of {best_leaf}: " + " ".join(
                f"{c}{'/F' if c in self.forbidden else ''}{'/nd' if c not in self.old.driver else ''}" for c in sorted(best)))
        for candidate in [best_leaf] + sorted(best):
            if candidate in self.forbidden or (candidate not in self.old.driver and candidate != best_leaf):
                continue
            have = self.old.of(candidate)
            if have in (TRUE, FALSE):
                continue
            reads = self.support_nodes(have, 20000)
            if os.environ.get("ECO_DEBUG") and reads is not None:
                progress(f"  candidate {candidate}: reads {len(reads)}, extra missing {len(extra - reads)}, "
                         f"outside {len(reads - high_support)} "
                         f"{sorted(set(str(self.graph.keys[n][1]) for n in list(reads - high_support)[:5]))}")
            # a few leaves more, such as a register's own output on its
            # enable mux, may not matter where the low net is set: the proof
            # decides
            if reads is None or not extra <= reads or len(reads - high_support) > 4:
                continue
            found.append(have)
            if len(found) >= 24:
                break
        if os.environ.get("ECO_DEBUG"):
            progress(f"extra leaves {len(extra)}, fanout {len(best)}, candidates {len(found)}")
        return found

    def shannon_with(self, net, literal, low, low_net, high, zero_cond, leaf, edited, extra):
        graph = self.graph
        full = graph.full
        options = []
        if high == FALSE:
            options.append(("and", None))
        elif high == TRUE:
            options.append(("or", None))
        if edited:
            options.append(("and", None))
            options.append(("or", None))
        if high not in (TRUE, FALSE):
            low_value, high_value = graph.value(low), graph.value(high)
            if edited:
                # the words of a low that reads the new register tell nothing
                # here: every option goes to the proof, which checks words first
                low_value, high_value = full, 0

                def fits_and(value):
                    return True

                def fits_or(value):
                    return True
            else:
                def fits_and(value):
                    return not high_value & (full ^ low_value) and value & low_value == high_value

                def fits_or(value):
                    return not low_value & (full ^ high_value) and value | low_value == high_value
            # first the base nets that read the leaves that only the changed
            # value reads
            for candidate in extra:
                for other in (candidate, negate(candidate)):
                    value = graph.value(other)
                    if fits_and(value):
                        options.append(("and", other))
                    if fits_or(value):
                        options.append(("or", other))
            # then what the gates that read the new register combine it with,
            # and the inputs of those terms: where the change adds its term
            near = []
            cone = set()
            pending = [net]
            while pending and len(cone) < 6000:
                current = pending.pop()
                if current in cone:
                    continue
                cone.add(current)
                pending.extend(self.patched_inputs(current))
            register_literals = (leaf, negate(leaf))
            level = []
            for current in sorted(cone):
                sources = self.patched_inputs(current)
                if any(self.new.of(source) in register_literals for source in sources):
                    level.extend(source for source in sources if self.new.of(source) not in register_literals)
            seen_sources = set()
            for _ in range(3):
                following = []
                for source in level:
                    if source in seen_sources:
                        continue
                    seen_sources.add(source)
                    following.extend(self.patched_inputs(source))
                    term = self.new.of(source)
                    if term in (TRUE, FALSE) or self.prover.reads_new(term):
                        continue
                    self.near_patched.append((source, term))
                    for candidate in (term, negate(term)):
                        if self.lookup(candidate) is not None:
                            near.append(candidate)
                level = following
            # then the base nets that carry what the patched net's own
            # inputs, and theirs, carry
            level = [net]
            for _ in range(3):
                following = []
                for current in level:
                    for source in self.patched_inputs(current):
                        following.append(source)
                        term = self.new.of(source)
                        if term in (TRUE, FALSE) or self.prover.reads_new(term):
                            continue
                        self.near_patched.append((source, term))
                        for candidate in (term, negate(term)):
                            if self.lookup(candidate) is not None:
                                near.append(candidate)
                level = following
            for candidate in near:
                value = graph.value(candidate)
                if fits_and(value):
                    options.append(("and", candidate))
                if fits_or(value):
                    options.append(("or", candidate))
            if not edited:
                for kind, fits in (("and", fits_and), ("or", fits_or)):
                    if kind == "and" and high_value & (full ^ low_value):
                        continue
                    if kind == "or" and low_value & (full ^ high_value):
                        continue
                    found = 0
                    for value, literals in self.by_value.items():
                        for inverted, candidate in ((False, value), (True, full ^ value)):
                            if not fits(candidate):
                                continue
                            for other in literals[:2]:
                                if self.index.get(other) not in self.forbidden:
                                    options.append((kind, negate(other) if inverted else other))
                                    found += 1
                        if found >= 8:
                            break
            # then the patched nets themselves, copied into the base
            for source, term in self.near_patched:
                for inverted, candidate in ((False, term), (True, negate(term))):
                    value = graph.value(candidate)
                    if fits_and(value):
                        options.append(("and", ("patched", source, inverted)))
                    if fits_or(value):
                        options.append(("or", ("patched", source, inverted)))
        if os.environ.get("ECO_DEBUG"):
            progress(f"shannon {net}: high {'const' if high in (TRUE, FALSE) else 'logic'}, "
                     f"{'edited low, ' if edited else ''}{len(options)} options")
        tried = 0
        seen_options = set()
        for kind, other in options:
            if (kind, other) in seen_options:
                continue
            seen_options.add((kind, other))
            tried += 1
            if tried > 120:
                break
            patched_source = None
            if isinstance(other, tuple):
                patched_source = other
                other = self.new.of(other[1])
                if patched_source[2]:
                    other = negate(other)
            if kind == "and":
                # n = n0 & (q0 | y)
                term = zero_cond if other is None else negate(graph.conjunction([negate(zero_cond), negate(other)]))
                built = graph.conjunction([low, term])
            else:
                # n = n0 | (!q0 & y)
                term = negate(zero_cond) if other is None else graph.conjunction([negate(zero_cond), other])
                built = negate(graph.conjunction([negate(low), negate(term)]))
            if not self.prover.equal(built, literal):
                continue
            if patched_source is not None:
                copied = self.implement(patched_source[1])
                self.offer(other if not patched_source[2] else negate(other),
                           self.inverter(copied) if patched_source[2] else copied)
            if kind == "and":
                condition = self.carrier_of(zero_cond)
                if other is None:
                    result = self.gate("AND2x2_ASAP7_75t_L", [("A", condition), ("B", low_net)])
                else:
                    result = self.gate("OA21x2_ASAP7_75t_L",
                                       [("A1", condition), ("A2", self.carrier_of(other)), ("B", low_net)])
            else:
                condition = self.carrier_of(negate(zero_cond))
                if other is None:
                    result = self.gate("OR2x2_ASAP7_75t_L", [("A", condition), ("B", low_net)])
                else:
                    result = self.gate("AO21x1_ASAP7_75t_L",
                                       [("A1", condition), ("A2", self.carrier_of(other)), ("B", low_net)])
            self.offer(literal, result)
            self.built[net] = result
            self.root_lows.add(low_net)
            self.summary["roots made by two cases"] += 1
            if edited:
                self.summary["roots made on an edited net"] += 1
            return result
        if high not in (TRUE, FALSE):
            return self.shannon_pairs(net, literal, low, low_net, zero_cond, extra)
        return None

    def shannon_pairs(self, net, literal, low, low_net, zero_cond, extra):
        """n = n0 | (!q0 & y & z) or n = n0 & (q0 | y | z), with y a base net
        that reads the leaves that the change adds and z an input of the gate
        that drives n0: the added term often sits under the same enable as
        n0, which no single base net carries."""
        graph = self.graph
        driver = self.old.driver.get(low_net)
        if driver is None or driver[0] == "=" or not self.old.is_logic(driver[0], driver[2]):
            return None
        cell_name, pins = self.base.instances[driver[0]]
        function = self.old.function(cell_name, driver[2])
        inputs = [pins[pin][0] for pin in function.pins if pins.get(pin)]
        inputs = [source for source in inputs if source not in self.released]
        target = graph.value(literal)
        tried = 0
        for first in extra:
            for other in (first, negate(first)):
                for source in inputs:
                    start = self.old.of(source)
                    for enable in (start, negate(start)):
                        for kind in ("or", "and"):
                            if kind == "or":
                                term = graph.conjunction([negate(zero_cond), other, enable])
                                built = negate(graph.conjunction([negate(low), negate(term)]))
                            else:
                                term = negate(graph.conjunction([negate(zero_cond), negate(other), negate(enable)]))
                                built = graph.conjunction([low, term])
                            if graph.value(built) != target:
                                continue
                            tried += 1
                            if tried > 40:
                                return None
                            if not self.prover.equal(built, literal):
                                continue
                            if kind == "or":
                                condition = self.carrier_of(negate(zero_cond))
                                master = "AO31x2_ASAP7_75t_L"
                                pins_in = [("A1", condition), ("A2", self.carrier_of(other)),
                                           ("A3", self.carrier_of(enable)), ("B", low_net)]
                            else:
                                condition = self.carrier_of(zero_cond)
                                master = "OA31x2_ASAP7_75t_L"
                                pins_in = [("A1", condition), ("A2", self.carrier_of(other)),
                                           ("A3", self.carrier_of(enable)), ("B", low_net)]
                            if any(source is None for pin, source in pins_in):
                                continue
                            result = self.gate(master, pins_in)
                            self.offer(literal, result)
                            self.built[net] = result
                            self.root_lows.add(low_net)
                            self.summary["roots made by two cases and an enable"] += 1
                            if os.environ.get("ECO_DEBUG"):
                                progress(f"shannon {net}: {kind} with an enable of {low_net}")
                            return result
        return None

    def substitute(self, net, targets, forbidden):
        self.forbidden = forbidden - {target for target, inverted in targets}
        before = len(self.added)
        lows = []
        plain = [target for target, inverted in targets if not inverted]
        if plain:
            # what the target carries once the edits so far are made: it may
            # already read the new register through roots before it
            edited = View(apply_edits(self.base, self.library, self.edits), self.library,
                          self.functions, self.graph, "edited")
            lows.append((edited.of(plain[0]), plain[0]))
        source = self.shannon(net, lows)
        if source is None:
            source = self.implement(net)
        cost = len(self.added) - before
        self.forbidden = set()
        inverse = None
        for target, inverted in targets:
            driven = source
            if inverted:
                if inverse is None:
                    inverse = self.inverter(source)
                    cost += 1
                driven = inverse
            # A scan input that the target feeds stays on it: the chains
            # keep their order and carry no new logic in shift mode.
            loads = [load for load in self.old.loads.get(target, [])
                     if not (load[0] != "=" and load[1] in SCAN_INPUTS and self.sequential(self.base, load[0]))]
            kept = [load for load in self.old.loads.get(target, []) if load not in loads]
            for instance, bit in loads:
                if instance == "=":
                    raise ValueError(f"root {target} drives an assignment")
                self.moved_loads.append((len(self.edits), target, instance, bit))
                self.edits.append(("connect", instance, bit, driven))
            self.old.loads[target] = kept
            if kept:
                self.sourced.add(target)
            self.released.add(target)
            self.sourced.add(driven)
            self.done_targets.add(target)
            self.substituted.append((target, inverted, net, len(loads), cost))
            self.summary_roots.append(f"root {target} reads " + " ".join(self.leaves(self.new.of(net))))
            cost = 0

    def behind(self, targets):
        """Base nets that follow the targets through logic."""
        found = set()
        pending = list(targets)
        while pending:
            current = pending.pop()
            for instance, bit in self.old.loads.get(current, []):
                if instance == "=":
                    continue
                cell_name, pins = self.base.instances[instance]
                for pin in self.library[cell_name].outputs:
                    if not self.old.is_logic(instance, pin):
                        continue
                    for other in pins.get(pin, []):
                        if other not in found:
                            found.add(other)
                            pending.append(other)
        return found

    def roots(self, points, added_registers):
        """The change enters the design through a few nets: those of the
        patched netlist that read a new register and carry, with every new
        register at 0, what a base net carries. Each such base net is driven
        anew by a copy of its patched counterpart, so that all its loads take
        the changed value; the logic behind it stays as it is. Endpoints that
        still differ then get roots further on, where the base net behind
        them does not yet carry the changed value."""
        self.held = {}
        for name in added_registers:
            cell = self.library[self.patched.instances[name][0]]
            for pin in cell.outputs:
                self.held[(name, pin)] = TRUE if pin.upper().startswith("QN") else FALSE
        self.zero = View(self.patched, self.library, self.functions, self.graph, "patched", self.held)
        self.flip = View(self.patched, self.library, self.functions, self.graph, "patched", self.held)
        self.done_targets = set()
        by_literal = defaultdict(list)
        for net in self.old.driver:
            if net in self.base.ports and self.base.ports[net] == "input":
                continue
            by_literal[self.old.of(net)].append(net)
        order = self.patched_order()
        position = {net: index for index, net in enumerate(order)}
        affected = {net for net in order if self.new.of(net) != self.zero.of(net)}
        self.old_users = self.unchanged_users(order, affected)
        excluded = set()
        for _ in range(8):
            covered = set()
            chosen = []
            unmatched = 0
            for net in order:
                if net not in affected:
                    continue
                start = self.zero.of(net)
                # a net behind roots only is covered by them; one that also reads
                # an uncovered changed net may be a root itself
                changed_inputs = [source for source in self.patched_inputs(net) if source in affected]
                if changed_inputs and all(source in covered for source in changed_inputs):
                    covered.add(net)
                    continue
                if start in (TRUE, FALSE) or net in excluded:
                    continue
                targets = self.carriers(start, by_literal)
                if not targets:
                    unmatched += 1
                    continue
                covered.add(net)
                chosen.append((net, targets))
            roots = {net for net, targets in chosen}
            shared = [net for net, targets in chosen if self.shared(net, self.zero.of(net), covered - roots)]
            if not shared:
                break
            excluded.update(shared)
        self.summary["affected nets with no base twin"] = unmatched
        progress(f"first pass: {len(chosen)} roots, {len(affected)} changed nets")
        forbidden = self.behind([target for net, targets in chosen for target, inverted in targets])
        for net, targets in chosen:
            self.substitute(net, targets, forbidden)
        self.summary["roots, first pass"] = len(chosen)

        # further rounds on the endpoints that still differ
        new_sequential = {name for name in self.patched.instances if self.sequential(self.patched, name)}
        for round_number in range(self.rounds):
            edited = apply_edits(self.base, self.library, self.edits)
            view = View(edited, self.library, self.functions, self.graph, "edited")
            wrong = []
            for name, bit, current, net in points:
                if current is None:
                    continue
                have_net = bit if name == "port" else view.bits.get((name, bit))
                if have_net is None:
                    continue
                if not self.agrees(view.of(have_net), self.new.of(net), self.original_at(name, bit)):
                    wrong.append(net)
            self.summary[f"endpoints that differ, round {round_number + 1}"] = len(wrong)
            progress(f"round {round_number + 1}: {len(wrong)} endpoints differ")
            if not wrong:
                break
            cone = set()
            pending = [net for net in wrong if net in affected]
            while pending:
                net = pending.pop()
                if net in cone:
                    continue
                cone.add(net)
                pending.extend(source for source in self.patched_inputs(net) if source in affected)
            candidates = {}
            for net in cone:
                start = self.zero.of(net)
                if start in (TRUE, FALSE):
                    continue
                wanted = self.graph.value(self.new.of(net))
                full = self.graph.full
                stale = []
                for target, inverted in self.carriers(start, by_literal):
                    if target in self.done_targets:
                        continue
                    if target not in view.driver:
                        continue
                    want = self.new.of(net)
                    if not self.prover.prove_equal(view.of(target), negate(want) if inverted else want):
                        stale.append((target, inverted))
                if stale:
                    candidates[net] = stale
            if not candidates:
                break
            # the first candidates on each path
            first = []
            for net in sorted(candidates, key=lambda other: position.get(other, 0)):
                seen = set()
                pending = [source for source in self.patched_inputs(net) if source in cone]
                earlier = False
                while pending and not earlier:
                    source = pending.pop()
                    if source in seen:
                        continue
                    seen.add(source)
                    if source in candidates:
                        earlier = True
                        break
                    pending.extend(other for other in self.patched_inputs(source) if other in cone)
                if not earlier:
                    first.append(net)
            forbidden = self.behind([target for net in first for target, inverted in candidates[net]])
            for net in first:
                self.substitute(net, candidates[net], forbidden)
            self.summary[f"roots, round {round_number + 2}"] = len(first)
        self.summary["base nets driven anew"] = len(self.substituted)
        return []

    def unchanged_users(self, order, affected):
        """Nets of the patched netlist that the change leaves as they are and
        that some gate reads, by their words, with their readers."""
        self.readers = defaultdict(list)
        for net in order:
            for source in self.patched_inputs(net):
                self.readers[source].append(net)
        unchanged = defaultdict(list)
        for net in order:
            if net in affected or not self.readers.get(net):
                continue
            literal = self.new.of(net)
            if literal in (TRUE, FALSE):
                continue
            unchanged[self.graph.value(literal)].append((literal, net))
        return unchanged

    def shared(self, net, start, followers):
        """A root drives its base net anew for every load. Where the patched
        netlist still carries the old value on a net that also feeds logic
        outside the root's own fan-in, some loads need the old value, so the
        root is left out and the nets after it are taken instead. Readers that
        are roots themselves get their own value; those that only follow
        roots (followers) would take the new one wrongly."""
        cone = set()
        pending = [net]
        while pending and len(cone) < 20000:
            current = pending.pop()
            if current in cone:
                continue
            cone.add(current)
            pending.extend(self.patched_inputs(current))
        for candidate in (start, negate(start)):
            for literal, other in self.old_users.get(self.graph.value(candidate), [])[:8]:
                if literal != candidate and not self.prover.equal(literal, candidate):
                    continue
                outside = [reader for reader in self.readers[other] if reader not in cone and reader in followers]
                if outside:
                    self.summary["roots left out, old value still read"] += 1
                    progress(f"root {net} left out: {other} carries its old value to {outside[0]}")
                    return True
        return False

    def keep_old_loads(self):
        """A root takes every load of its base net, but synthesis may share
        that net with logic whose patched counterpart still reads the old
        value. Loads in the fan-in of endpoints that differ are put back on
        the old net one at a time, and a move stays only if it leaves fewer
        endpoints differing and none newly."""
        self.break_loops()
        wrong, counts = check_edits(self, self.base, self.patched, self.library)
        wrong = {(name, bit) for name, bit, kind in wrong}
        self.summary["endpoints that differ after the roots"] = len(wrong)
        if not wrong:
            return
        edited = apply_edits(self.base, self.library, self.edits)
        drivers = {}
        for instance, (cell_name, pins) in edited.instances.items():
            cell = self.library[cell_name]
            for pin in cell.outputs:
                for net in pins.get(pin, []):
                    drivers[net] = instance
        view = View(edited, self.library, self.functions, self.graph, "edited")
        cone = set()
        pending = [view.bits.get((name, bit)) for name, bit in wrong if name != "port"]
        pending += [bit for name, bit in wrong if name == "port"]
        seen = set()
        while pending and len(cone) < 50000:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            instance = drivers.get(net)
            if instance is None or instance in cone:
                continue
            cell_name, pins = edited.instances[instance]
            cell = self.library[cell_name]
            if cell.clocks:
                continue
            cone.add(instance)
            for pin in cell.inputs:
                pending.extend(pins.get(pin, []))
        candidates = [move for move in self.moved_loads if move[2] in cone]
        progress(f"{len(wrong)} endpoints differ after the roots, {len(candidates)} moved loads in their fan-in")
        kept = 0
        for index, target, instance, bit in candidates:
            moved = self.edits[index]
            self.edits[index] = ("connect", instance, bit, target)
            trial, counts = check_edits(self, self.base, self.patched, self.library)
            trial = {(name, other) for name, other, kind in trial}
            if len(trial) < len(wrong) and trial <= wrong:
                wrong = trial
                kept += 1
                self.old.loads.setdefault(target, []).append((instance, bit))
                self.sourced.add(target)
                progress(f"load {instance} {bit} stays on {target}: {len(wrong)} endpoints differ")
                if not wrong:
                    break
            else:
                self.edits[index] = moved
        self.summary["loads kept on the old net"] = kept

    def unchain(self):
        """A root made on its low cofactor gives its loads the new value by
        itself. A later root may also have moved a load of the gate that
        drives that cofactor, which puts both changes in series on one path.
        Such a load goes back on its old net where no endpoint more differs."""
        wrong, counts = check_edits(self, self.base, self.patched, self.library)
        wrong = {(name, bit) for name, bit, kind in wrong}
        kept = 0
        for index, target, instance, bit in self.moved_loads:
            if instance == "=" or instance not in self.base.instances:
                continue
            cell_name, pins = self.base.instances[instance]
            outputs = [net for pin in self.library[cell_name].outputs for net in pins.get(pin, [])]
            if not any(net in self.root_lows for net in outputs):
                continue
            moved = self.edits[index]
            if moved[0] != "connect" or moved[3] == target:
                continue
            self.edits[index] = ("connect", instance, bit, target)
            trial, counts = check_edits(self, self.base, self.patched, self.library)
            if {(name, other) for name, other, kind in trial} <= wrong:
                kept += 1
                self.old.loads.setdefault(target, []).append((instance, bit))
                self.sourced.add(target)
                progress(f"load {instance} {bit} stays on {target}, before the low cofactor of a root")
            else:
                self.edits[index] = moved
        self.summary["loads put back before a root"] = kept

    def fan_in(self, edited, nets, limit=50000):
        """Gates of the edited netlist behind some nets, up to registers."""
        drivers = {}
        for instance, (cell_name, pins) in edited.instances.items():
            for pin in self.library[cell_name].outputs:
                for net in pins.get(pin, []):
                    drivers[net] = instance
        cone = set()
        seen = set()
        pending = list(nets)
        while pending and len(cone) < limit:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            instance = drivers.get(net)
            if instance is None or instance in cone:
                continue
            cell_name, pins = edited.instances[instance]
            cell = self.library[cell_name]
            if cell.clocks:
                continue
            cone.add(instance)
            for pin in cell.inputs:
                pending.extend(pins.get(pin, []))
        return cone

    def break_loops(self):
        """A root whose copied logic reads a net behind its own base net closes
        a loop through the loads that it took. Such a load goes back on the
        old net, the one of the loop first that leaves no loop there."""
        for _ in range(20):
            edited = apply_edits(self.base, self.library, self.edits)
            try:
                view = View(edited, self.library, self.functions, self.graph, "edited")
                registers = {name for name in self.patched.instances if self.sequential(self.patched, name)}
                for name, bit, current, net in self.endpoints(registers, set()):
                    if name == "port":
                        view.of(bit)
                    elif (name, bit) in view.bits:
                        view.of(view.bits[(name, bit)])
                return
            except ValueError as error:
                match = re.search(r"loop through (\S+)", str(error))
                if not match:
                    raise
                loop_net = match.group(1)
            cone = self.fan_in(edited, [loop_net])
            candidates = [move for move in self.moved_loads if move[2] in cone]
            progress(f"loop through {loop_net}: {len(candidates)} moved loads behind it")
            broken = False
            for index, target, instance, bit in candidates:
                moved = self.edits[index]
                self.edits[index] = ("connect", instance, bit, target)
                trial = View(apply_edits(self.base, self.library, self.edits), self.library,
                             self.functions, self.graph, "edited")
                try:
                    trial.of(loop_net)
                except ValueError:
                    self.edits[index] = moved
                    continue
                self.old.loads.setdefault(target, []).append((instance, bit))
                self.sourced.add(target)
                self.summary["loads put back to break a loop"] += 1
                progress(f"load {instance} {bit} stays on {target}: no loop through {loop_net}")
                broken = True
                break
            if not broken:
                raise ValueError(f"loop through {loop_net} that no moved load breaks")

    def current_output(self, instance, pin):
        """The net on an output pin of a base gate, after the edits so far."""
        for edit in reversed(self.edits):
            if edit[0] == "connect" and edit[1] == instance and edit[2] == pin:
                return edit[3]
        return self.old.bits.get((instance, pin))


# ----------------------------------------------------------------------------
# Check of the edits
# ----------------------------------------------------------------------------


def apply_edits(base, library, edits):
    """The base netlist with the edits made, for a second comparison."""
    instances = {name: (cell, {pin: list(nets) for pin, nets in pins.items()})
                 for name, (cell, pins) in base.instances.items()}

    def set_pin(name, bit, net):
        cell_name, pins = instances[name]
        cell = library[cell_name]
        match = re.match(r"^(\w+)\[(\d+)\]$", bit)
        if match and match.group(1) in cell.buses and match.group(1) in pins:
            nets = pins[match.group(1)]
            nets[len(nets) - 1 - int(match.group(2))] = net
        else:
            pins[bit] = [net] if net is not None else []

    for edit in edits:
        kind = edit[0]
        if kind == "cell":
            instances[edit[1]] = (edit[2], {})
        elif kind == "flop":
            instances[edit[1]] = (edit[2], {})
        elif kind == "connect":
            set_pin(edit[1], edit[2], edit[3])
        elif kind == "disconnect":
            set_pin(edit[1], edit[2], None)
        elif kind in ("remove", "unflop"):
            instances.pop(edit[1], None)
    edited = Netlist.__new__(Netlist)
    edited.path = base.path + " (edited)"
    edited.ports = base.ports
    edited.instances = instances
    edited.assigns = base.assigns
    return edited


def check_edits(patch, base, patched, library):
    """Endpoints of the edited base that still differ from the patched netlist."""
    edited = apply_edits(base, library, patch.edits)
    view = View(edited, library, patch.functions, patch.graph, "edited")
    new_sequential = {name for name in patched.instances if patch.sequential(patched, name)}
    counts = defaultdict(int)
    wrong = []
    for name, bit, current, net in patch.endpoints(new_sequential, new_sequential):
        if name == "port":
            have = view.of(bit)
        else:
            have_net = view.bits.get((name, bit))
            if have_net is None:
                wrong.append((name, bit, "unconnected"))
                continue
            have = view.of(have_net)
        wanted = patch.new.of(net)
        if have == wanted:
            counts["alike"] += 1
        elif patch.graph.value(have) != patch.graph.value(wanted):
            wrong.append((name, bit, "differs"))
        else:
            counts["restructured, to be proved"] += 1
    return wrong, counts


def write_netlist(netlist, path, top):
    """A netlist as structural Verilog, for an equivalence proof of the edits."""
    widths = {}
    kinds = {}
    for name, kind in netlist.ports.items():
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        kinds[base] = kind
        if bit is not None:
            low, high = widths.get(base, (bit, bit))
            widths[base] = (min(low, bit), max(high, bit))
        else:
            widths.setdefault(base, None)

    def ref(net):
        if net in ("1'b0", "1'b1", "1'bx"):
            return net
        if net in netlist.ports:
            return net
        if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", net):
            return net
        return "\\" + net + " "

    lines = [f"module {top} ({', '.join(widths)});"]
    for base, span in widths.items():
        vector = f"[{span[1]}:{span[0]}] " if span else ""
        lines.append(f"  {kinds[base]} {vector}{base};")
    nets = set()
    for name, (cell, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            nets.update(bits)
    for net in sorted(nets):
        if net in netlist.ports or net.startswith("1'b"):
            continue
        lines.append(f"  wire {ref(net)};")
    for target, source in netlist.assigns:
        lines.append(f"  assign {ref(target)} = {ref(source)};")
    for name, (cell, pins) in netlist.instances.items():
        parts = []
        for pin, bits in pins.items():
            if not bits:
                parts.append(f".{pin}()")
            elif len(bits) == 1:
                parts.append(f".{pin}({ref(bits[0])})")
            else:
                parts.append(f".{pin}({{{', '.join(ref(bit) for bit in bits)}}})")
        lines.append(f"  {cell} {ref(name)} ({', '.join(parts)});")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist written from the routed base")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once each")
    parser.add_argument("--keep-port", action="append", default=[],
                        help="output ports that the layout drives on its own (scan)")
    parser.add_argument("--solver", help="SAT solver; the CNF and a proof path are appended")
    parser.add_argument("--work", default=".", help="folder for the solver's files")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report")
    parser.add_argument("--edited-netlist", help="write the edited base netlist here, for a proof")
    parser.add_argument("--rewire", help="endpoints that a proof found different, one 'instance pin' or 'port NAME' a line")
    parser.add_argument("--rounds", type=int, default=2, help="rounds of roots behind differing endpoints")
    parser.add_argument("--method", choices=["roots", "rectify"], default="roots",
                        help="roots: drive anew the base nets where the change enters; "
                             "rectify: fix differing endpoints one net at a time")
    arguments = parser.parse_args()

    library = read_liberty(arguments.lib)

    # SLVT and RVT cells do what the LVT cell of the same name does
    for name in list(library):
        if name.endswith("_ASAP7_75t_L"):
            for suffix in ("_ASAP7_75t_SL", "_ASAP7_75t_R"):
                library.setdefault(name[:-len("_ASAP7_75t_L")] + suffix, library[name])

    base = Netlist(arguments.base)
    patched = Netlist(arguments.patched)
    if base.ports != patched.ports:
        differ = sorted(set(base.ports.items()) ^ set(patched.ports.items()))
        raise SystemExit(f"eco_edits: the ports differ, first {differ[:4]}; ports are frozen")

    os.makedirs(arguments.work, exist_ok=True)
    patch = Patch(base, patched, library, arguments.keep_port, arguments.solver, arguments.work)
    patch.method = arguments.method
    patch.rounds = arguments.rounds
    if arguments.rewire:
        with open(arguments.rewire) as stream:
            patch.rewire = {tuple(line.split()[:2]) for line in stream if line.strip() and not line.startswith("#")}
    changed = patch.run()
    try:
        wrong, counts = check_edits(patch, base, patched, library)
    except ValueError as error:
        wrong, counts = [("netlist", "-", str(error))], {}

    if arguments.edited_netlist:
        # the layout step hangs each new flop on a clock leaf and a scan
        # chain; for the proof it takes its clock root, scan_en and a 0
        edited = apply_edits(base, library, patch.edits)
        view = View(base, library, patch.functions, patch.graph, "base")
        for edit in patch.edits:
            if edit[0] != "flop":
                continue
            kind, root = edit[3].split(":", 1)
            if kind == "port":
                clock = root
            else:
                cell_name, pins = base.instances[root]
                clock = pins[library[cell_name].outputs[0]][0]
            pins = edited.instances[edit[1]][1]
            pins["CLK"] = [clock]
            pins["SE"] = ["scan_en"]
            pins["SI"] = ["1'b0"]
        write_netlist(edited, arguments.edited_netlist,
                      re.search(r"module\s+(\S+)", open(arguments.base).read(4096)).group(1))

    with open(arguments.edits, "w") as stream:
        for edit in patch.edits:
            stream.write(" ".join(edit) + "\n")

    lines = [f"{key:24s} {value}" for key, value in sorted(patch.summary.items())]
    lines.extend(f"{'check ' + key:24s} {value}" for key, value in sorted(counts.items()))
    lines.append(f"{'check differs':24s} {len(wrong)}")
    lines.append("")
    lines.extend(f"root {target} {'inverted ' if inverted else ''}from {net}, {loads} loads, {cost} cells"
                 for target, inverted, net, loads, cost in patch.substituted)
    lines.extend(f"changed {name} {bit}, {cost} cells" for name, bit, cost in patch.endpoint_cost)
    lines.extend(patch.summary_roots)
    lines.extend(f"wrong {name} {bit} {why}" for name, bit, why in wrong)
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
