#!/usr/bin/env python3

import argparse
import re
import sys

from netlist import read_functions

# the spare kinds of flow/common/spares.tcl and their pins
KINDS = {
    "inv": ("INVx2_ASAP7_75t_R", ["A"]),
    "buf": ("BUFx2_ASAP7_75t_R", ["A"]),
    "nand": ("NAND2x1_ASAP7_75t_R", ["A", "B"]),
    "nor": ("NOR2x1_ASAP7_75t_R", ["A", "B"]),
    "aoi": ("AOI21x1_ASAP7_75t_R", ["A1", "A2", "B"]),
    "oai": ("OAI21x1_ASAP7_75t_R", ["A1", "A2", "B"]),
    "xor": ("XOR2x2_ASAP7_75t_R", ["A", "B"]),
}


def parse(text):
    """A Liberty function as a tree of ('var', name), ('not', x), ('and', [..]), ('or', [..]) and
    ('xor', [a, b])."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^&|~]|'", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token in ("!", "~"):
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                sys.exit(f"spares: cannot read the function '{text}'")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        items = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            items.append(primary())
        return items[0] if len(items) == 1 else ("and", items)

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", [node, product()])
        return node

    def expression():
        items = [exclusive()]
        while peek() in ("+", "|"):
            take()
            items.append(exclusive())
        return items[0] if len(items) == 1 else ("or", items)

    tree = expression()
    if position != len(tokens):
        sys.exit(f"spares: cannot read the function '{text}'")
    return tree


def flatten(node):
    """Nested ANDs and ORs of one kind merged, double inversions dropped."""
    kind = node[0]
    if kind == "var":
        return node
    if kind == "not":
        inner = flatten(node[1])
        return inner[1] if inner[0] == "not" else ("not", inner)
    items = []
    for item in (flatten(item) for item in node[1]):
        if item[0] == kind and kind in ("and", "or"):
            items.extend(item[1])
        else:
            items.append(item)
    return (kind, items)


def factor(node):
    """Terms of an OR of ANDs that every product shares are taken out: (a & b) | (a & c) is
    a & (b | c), and the dual for an AND of ORs."""
    kind = node[0]
    if kind == "var":
        return node
    if kind == "not":
        return ("not", factor(node[1]))
    items = [factor(item) for item in node[1]]
    if kind in ("and", "or"):
        inner = "and" if kind == "or" else "or"
        terms = [item[1] if item[0] == inner else [item] for item in items]
        if len(terms) > 1:
            common = [term for term in terms[0] if all(term in other for other in terms[1:])]
            if common:
                rests = [[term for term in other if term not in common] for other in terms]
                if all(rests):
                    rest = (kind, [rest[0] if len(rest) == 1 else (inner, rest) for rest in rests])
                    return flatten((inner, common + [factor(rest)]))
    return (kind, items)


def binary(node):
    """The same tree with every AND and OR of two operands, balanced."""
    kind = node[0]
    if kind == "var":
        return node
    if kind == "not":
        return ("not", binary(node[1]))
    items = [binary(item) for item in node[1]]
    if len(items) == 1:
        return items[0]

    def split(part):
        if len(part) == 1:
            return part[0]
        middle = len(part) // 2
        return (kind, [split(part[:middle]), split(part[middle:])])
    return split(items)


def prepare(node):
    return binary(factor(flatten(node)))


def substitute(node, mapping):
    if node[0] == "var":
        return mapping.get(node[1], node)
    if node[0] == "not":
        return ("not", substitute(node[1], mapping))
    return (node[0], [substitute(item, mapping) for item in node[1]])


class Mapper:
    """Maps functions onto the spare kinds. best(node, negated) gives the fewest gates that make
    the node's value, or its inverse, and a builder that emits them."""

    def __init__(self):
        self.gates = []
        self.count = 0
        self.inverted = {}

    def gate(self, kind, inputs):
        self.count += 1
        net = f"net{self.count}"
        self.gates.append((kind, list(inputs), net))
        return net

    def best(self, node, negated):
        kind = node[0]
        options = []
        if kind == "var":
            if not negated:
                options.append((0, lambda: node[1]))
            else:
                options.append((1, lambda: self.invert(node[1])))
        elif kind == "not":
            return self.best(node[1], not negated)
        elif kind == "xor":
            a, b = node[1]
            cost_a, build_a = self.best(a, negated)
            cost_b, build_b = self.best(b, False)
            options.append((1 + cost_a + cost_b, lambda: self.gate("xor", [build_a(), build_b()])))
        else:
            a, b = node[1]
            conjunction = kind == "and"
            # NAND(a, b) is !(a & b), and NOR(a, b) is !(a | b); De Morgan gives the other forms
            base = "nand" if conjunction else "nor"
            dual = "nor" if conjunction else "nand"
            cost_a, build_a = self.best(a, False)
            cost_b, build_b = self.best(b, False)
            cost_na, build_na = self.best(a, True)
            cost_nb, build_nb = self.best(b, True)
            if negated:
                options.append((1 + cost_a + cost_b, lambda: self.gate(base, [build_a(), build_b()])))
            else:
                options.append((1 + cost_na + cost_nb, lambda: self.gate(dual, [build_na(), build_nb()])))
                options.append((2 + cost_a + cost_b,
                                lambda: self.gate("inv", [self.gate(base, [build_a(), build_b()])])))
            # AOI21 is !((A1 & A2) | B) and OAI21 is !((A1 | A2) & B)
            inner = "and" if not conjunction else "or"
            complex_kind = "aoi" if not conjunction else "oai"
            for first, second in ((a, b), (b, a)):
                if first[0] == inner and len(first[1]) == 2:
                    c1, b1 = self.best(first[1][0], False)
                    c2, b2 = self.best(first[1][1], False)
                    c3, b3 = self.best(second, False)
                    cost = 1 + c1 + c2 + c3

                    def build(b1=b1, b2=b2, b3=b3, complex_kind=complex_kind):
                        return self.gate(complex_kind, [b1(), b2(), b3()])
                    if negated:
                        options.append((cost, build))
                    else:
                        options.append((cost + 1, lambda build=build: self.gate("inv", [build()])))
        return min(options, key=lambda option: option[0])

    def invert(self, net):
        if net not in self.inverted:
            self.inverted[net] = self.gate("inv", [net])
        return self.inverted[net]


GATE_FUNCTIONS = {
    "inv": lambda v: not v[0],
    "buf": lambda v: v[0],
    "nand": lambda v: not (v[0] and v[1]),
    "nor": lambda v: not (v[0] or v[1]),
    "aoi": lambda v: not ((v[0] and v[1]) or v[2]),
    "oai": lambda v: not ((v[0] or v[1]) and v[2]),
    "xor": lambda v: v[0] != v[1],
}


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "not":
        return not evaluate(node[1], values)
    items = [evaluate(item, values) for item in node[1]]
    if kind == "and":
        return all(items)
    if kind == "or":
        return any(items)
    return items[0] != items[1]


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "not":
        return variables(node[1])
    return set().union(*(variables(item) for item in node[1]))


def same_function(tree, gates, result):
    """The gates compute the tree's function on every input pattern."""
    names = sorted(variables(tree))
    for pattern in range(1 << len(names)):
        values = {name: bool(pattern >> index & 1) for index, name in enumerate(names)}
        nets = dict(values)
        for kind, inputs, net in gates:
            nets[net] = GATE_FUNCTIONS[kind]([nets[source] for source in inputs])
        if nets[result] != evaluate(tree, values):
            return False
    return True


def read_cones(path):
    cells = {}
    pins = []
    other = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "cell":
            cells[words[1]] = words[2]
        elif words[0] == "pin":
            pins.append(words[1:])
        else:
            other.append(line.rstrip("\n"))
    return cells, pins, other


def map_cones(args):
    """Writes the cones in gates of the spare kinds. The copied cells are merged into one tree
    for each net that leaves them or branches, so that inversions cancel across cells, and each
    tree is mapped and checked against its function. A cell whose function the spares cannot
    make (a register, a clock gate, a cell with two outputs) stops the ECO."""
    functions = read_functions(args.lib)
    cells, pins, other = read_cones(args.cones)
    registers = [line for line in other if line.startswith("register ")]
    if registers:
        sys.exit("spares: the change needs new registers (" + ", ".join(line.split()[1] for line in registers) +
                 "); this stage makes combinational logic of spare gates only")

    inputs = {}
    outputs = {}
    loads = []
    for name, pin, reference in pins:
        if name in cells:
            master = cells[name]
            if master not in functions:
                sys.exit(f"spares: {name} needs {master}, which no spare offers and whose function is unknown")
            if pin in functions[master]:
                outputs[name] = (pin, reference)
            else:
                inputs.setdefault(name, {})[pin] = reference
        else:
            loads.append((name, pin, reference))
    for name, master in cells.items():
        if len(functions[master]) != 1:
            sys.exit(f"spares: {name} needs {master}, whose {len(functions[master])} outputs no spare offers")
        if name not in outputs:
            sys.exit(f"spares: {name} ({master}) has no output in the cones")

    driver = {net: name for name, (pin, net) in outputs.items()}
    uses = {}
    for name in cells:
        for reference in inputs.get(name, {}).values():
            uses[reference] = uses.get(reference, 0) + 1
    for name, pin, reference in loads:
        uses[reference] = uses.get(reference, 0) + 1 + len(cells)

    def tree_of(name):
        master = cells[name]
        pin = outputs[name][0]
        mapping = {}
        for input_pin, reference in inputs.get(name, {}).items():
            if reference in driver and uses.get(reference) == 1:
                mapping[input_pin] = tree_of(driver[reference])
            else:
                mapping[input_pin] = ("var", reference)
        return substitute(parse(functions[master][pin]), mapping)

    roots = [name for name in cells if uses.get(outputs[name][1], 0) != 1]
    lines = []
    nets = []
    used = {}
    for root in roots:
        out_reference = outputs[root][1]
        tree = prepare(tree_of(root))
        mapper = Mapper()
        cost, build = mapper.best(tree, False)
        result = build()
        if not same_function(tree, mapper.gates, result):
            sys.exit(f"spares: the gates for the tree of {root} do not compute its function")
        names = {}
        for index, (kind, gate_inputs, net) in enumerate(mapper.gates):
            names[net] = out_reference if net == result else f"{root}_{index}_y"
            if net != result:
                nets.append(names[net])
        if result not in names:
            # the function is one of its inputs, which takes a buffer
            mapper.gates.append(("buf", [result], "out"))
            names["out"] = out_reference
        for index, (kind, gate_inputs, net) in enumerate(mapper.gates):
            gate = f"{root}_{index}"
            lines.append(f"spare {gate} {kind}")
            used[kind] = used.get(kind, 0) + 1
            for pin_name, source in zip(KINDS[kind][1], gate_inputs):
                lines.append(f"pin {gate} {pin_name} {names.get(source, source)}")
            lines.append(f"pin {gate} Y {names[net]}")
        if out_reference.startswith("eco_"):
            nets.append(out_reference)
        print(f"spares: the tree of {root} over {len(variables(tree))} inputs as {len(mapper.gates)} spare gates")

    with open(args.out, "w") as out:
        for net in sorted(set(nets)):
            out.write(f"net {net}\n")
        out.write("\n".join(lines) + "\n")
        for name, pin, reference in loads:
            out.write(f"pin {name} {pin} {reference}\n")
    print("spares: " + ", ".join(f"{count} {kind}" for kind, count in sorted(used.items())) +
          f" for {len(cells)} copied cells in {len(roots)} trees")


def main():
    parser = argparse.ArgumentParser(description="the cones of an ECO in spare gates")
    parser.add_argument("--cones", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    map_cones(parser.parse_args())


if __name__ == "__main__":
    main()
