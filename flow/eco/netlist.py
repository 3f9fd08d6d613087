#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE(HI|LO)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);$")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [unescape(part) for part in text[1:-1].split(",")]
    return [unescape(text)] if text else []


class Netlist:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.ports = []
        self.instances = {}
        self.spans = {}
        current = None
        for number, line in enumerate(self.lines):
            port = PORT.match(line)
            if port and current is None:
                self.ports.append((port.group(1), port.group(2) or "", port.group(3)))
                continue
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = unescape(match.group(2))
                    self.instances[current] = {"master": match.group(1), "pins": {}}
                    start = number
                continue
            if line.strip() == ");":
                self.spans[current] = (start, number)
                current = None
                continue
            pin = PIN.match(line)
            if pin:
                self.instances[current]["pins"][pin.group(1)] = split_nets(pin.group(2))

    def registers(self):
        return {name for name, inst in self.instances.items() if SEQUENTIAL.match(inst["master"])
                and not inst["master"].startswith("ICG")}


def read_directions(lefs):
    """Pin directions of every cell and macro, from their LEF."""
    directions = {}
    for path in lefs:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_functions(libs):
    """Boolean function of each output pin of the combinational cells, from their Liberty."""
    functions = {}
    for path in libs:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            end = text.find("\n  cell", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]+)\"", body):
                expression = pin.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell.group(1), {})[pin.group(1)] = expression
    return functions


def cut(args):
    """Writes a copy of the netlist in which each named register is replaced by an input port
    that drives its output net, so that the registers of two syntheses pair one to one. A name
    that the netlist lacks still gets its port, which then drives nothing."""
    netlist = Netlist(args.netlist)
    names = [line.strip() for line in open(args.registers) if line.strip()]
    dropped = set()
    ports = []
    for index, name in enumerate(names):
        port = f"eco_cut_{index}"
        inst = netlist.instances.get(name)
        if inst is None:
            ports.append((port, None))
            continue
        start, end = netlist.spans[name]
        dropped.update(range(start, end + 1))
        outputs = [nets[0] for pin, nets in inst["pins"].items() if pin in ("QN", "Q")]
        ports.append((port, outputs[0] if outputs else None))

    out = []
    declared = False
    for number, line in enumerate(netlist.lines):
        if number in dropped:
            continue
        if line.startswith("module "):
            line = line.replace("(", "(" + "".join(f"{port}, " for port, _ in ports), 1)
        if not declared and PORT.match(line):
            out += [f"  input {port};" for port, _ in ports]
            declared = True
        if line.strip() == "endmodule":
            out += [f"  assign {escape(net)} = {port};" for port, net in ports if net]
        out.append(line)
    open(args.out, "w").write("\n".join(out))


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def new_registers(args):
    """Registers of the patched synthesis that the frozen one lacks."""
    frozen = Netlist(args.frozen).registers()
    for name in sorted(Netlist(args.patched).registers() - frozen):
        print(name)


class Graph:
    """Drivers and structural keys of a netlist's nets. Two nets have the same key when gates of
    the same function, pin for pin, compute them from the same registers, macros and ports."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.driver = {}
        for name, inst in netlist.instances.items():
            pins = directions.get(inst["master"])
            if pins is None:
                sys.exit(f"no LEF for {inst['master']} ({name})")
            for pin, nets in inst["pins"].items():
                if pins.get(pin) == "OUTPUT":
                    for net in nets:
                        self.driver[net] = (name, pin)
        self.keys = {}

    def is_boundary(self, name):
        master = self.netlist.instances[name]["master"]
        return bool(SEQUENTIAL.match(master)) or master not in self.directions or \
            not master.endswith(("_R", "_L", "_SL"))

    def inputs(self, name):
        inst = self.netlist.instances[name]
        pins = self.directions[inst["master"]]
        return sorted((pin, nets[0]) for pin, nets in inst["pins"].items() if pins.get(pin) == "INPUT")

    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            if current not in self.driver:
                self.keys[current] = ("port", current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master = self.netlist.instances[name]["master"]
            if self.is_boundary(name):
                self.keys[current] = ("output", name, pin)
                stack.pop()
                continue
            if TIE.match(master):
                self.keys[current] = ("tie", TIE.match(master).group(1))
                stack.pop()
                continue
            waiting = [source for _, source in self.inputs(name) if source not in self.keys]
            if waiting:
                stack += waiting
                continue
            function = re.sub(r"x[0-9p]+f?_ASAP7.*$", "", master)
            self.keys[current] = (function, pin, tuple((input_pin, self.keys[source])
                                                       for input_pin, source in self.inputs(name)))
            stack.pop()
        return self.keys[net]


class Logic:
    """Exact functions of the nets of a graph over their support, the registers, macros and ports
    that they depend on, where that support is small enough to enumerate."""

    LIMIT = 20

    def __init__(self, graph, functions):
        self.graph = graph
        self.functions = functions
        self.supports = {}

    def leaf(self, net):
        key = self.graph.key(net)
        return key if key[0] in ("port", "output") else None

    def support(self, net):
        """The set of leaves that a net depends on, or None if it is over the limit or holds a
        cell without a known function."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if self.leaf(current):
                self.supports[current] = frozenset([self.leaf(current)])
                stack.pop()
                continue
            name, pin = self.graph.driver[current]
            master = self.graph.netlist.instances[name]["master"]
            if pin not in self.functions.get(master, {}):
                self.supports[current] = None
                stack.pop()
                continue
            sources = [source for _, source in self.graph.inputs(name)]
            waiting = [source for source in sources if source not in self.supports]
            if waiting:
                stack += waiting
                continue
            union = set()
            for source in sources:
                if self.supports[source] is None:
                    union = None
                    break
                union |= self.supports[source]
            if union is not None and len(union) > self.LIMIT:
                union = None
            self.supports[current] = None if union is None else frozenset(union)
            stack.pop()
        return self.supports[net]

    def table(self, net, order):
        """Truth table of a net over the leaves in order, one bit a pattern."""
        size = 1 << len(order)
        mask = (1 << size) - 1
        values = {}
        for index, leaf in enumerate(order):
            block = (1 << (1 << index)) - 1
            pattern = 0
            for start in range(1 << index, size, 2 << index):
                pattern |= block << start
            values[leaf] = pattern
        memo = {}

        def value(current):
            if current in memo:
                return memo[current]
            leaf = self.leaf(current)
            if leaf:
                memo[current] = values[leaf]
                return memo[current]
            name, pin = self.graph.driver[current]
            master = self.graph.netlist.instances[name]["master"]
            inputs = {input_pin: value(source) for input_pin, source in self.graph.inputs(name)}
            memo[current] = eval(self.functions[master][pin], {}, inputs) & mask
            return memo[current]

        return value(net)


def cones(args):
    """Lists the cells, nets and connections that bring the fan-in cones of the points (changed
    and new registers) of the patched synthesis into the layout. A net that the frozen synthesis
    computes in the same way is taken from the frozen gate that drives it, and a register, macro
    or port at the edge of a cone from the layout, so that only the logic that changed is new."""
    directions = read_directions(args.lef)
    patched = Graph(Netlist(args.patched), directions)
    frozen = Graph(Netlist(args.frozen), directions)
    fresh = sorted(line.strip() for line in open(args.new) if line.strip())
    points = []
    for line in open(args.points):
        point = line.strip()
        if not point:
            continue
        if not point.endswith(":data"):
            sys.exit(f"cones: {point} is not the data input of a register, which the ECO does not cover")
        points.append(point[:-len(":data")])
    points += fresh
    fresh = set(fresh)

    # nets of the frozen synthesis by key and by support, driven by a gate that the layout keeps
    functions = read_functions(args.lib)
    patched_logic = Logic(patched, functions)
    frozen_logic = Logic(frozen, functions)
    existing = {}
    by_support = {}
    for net, (name, pin) in sorted(frozen.driver.items()):
        if frozen.is_boundary(name) or TIE.match(frozen.netlist.instances[name]["master"]):
            continue
        existing.setdefault(frozen.key(net), (name, pin))
        support = frozen_logic.support(net)
        if support:
            by_support.setdefault(support, []).append(net)
    tables = {}

    def equal_net(net):
        """A net of the frozen synthesis with the same function, if one is found."""
        match = existing.get(patched.key(net))
        if match:
            return match
        support = patched_logic.support(net)
        if not support or support not in by_support:
            return None
        order = sorted(support)
        wanted = patched_logic.table(net, order)
        # a buffer of the synthesis may be gone from the layout, so gates are taken first
        candidates = sorted(by_support[support],
                            key=lambda other: frozen.netlist.instances[frozen.driver[other][0]]["master"].startswith("BUF"))
        for candidate in candidates:
            if (candidate, support) not in tables:
                tables[(candidate, support)] = frozen_logic.table(candidate, order)
            if tables[(candidate, support)] == wanted:
                return frozen.driver[candidate]
        return None

    lines = []
    cells = []
    nets = {}
    reused = {}
    edges = {}

    def eco_name(name):
        return "eco_" + name.strip("_").replace("$", "_")

    def source_of(net):
        """The reference of a net in the layout, copying the gate that drives it if needed."""
        if net in nets:
            return nets[net]
        if net not in patched.driver:
            nets[net] = "port:" + net
            edges[net] = nets[net]
            return nets[net]
        name, pin = patched.driver[net]
        if name in fresh:
            nets[net] = eco_name(net)
            return nets[net]
        if patched.is_boundary(name):
            nets[net] = f"pin:{name}/{pin}"
            edges[net] = nets[net]
            return nets[net]
        match = None if args.copy_all else equal_net(net)
        if match:
            nets[net] = "pin:{}/{}".format(*match)
            reused[net] = match
            return nets[net]
        nets[net] = eco_name(net)
        master = patched.netlist.instances[name]["master"]
        cells.append((eco_name(name), master))
        lines.append(f"pin {eco_name(name)} {pin} {nets[net]}")
        for input_pin, source in patched.inputs(name):
            lines.append(f"pin {eco_name(name)} {input_pin} {source_of(source)}")
        return nets[net]

    registers = []
    for point in points:
        inst = patched.netlist.instances.get(point)
        if inst is None or point not in patched.netlist.registers():
            sys.exit(f"cones: {point} is no register of the patched synthesis")
        if point in fresh:
            registers.append((point, inst["master"]))
            for pin, pin_nets in inst["pins"].items():
                if directions[inst["master"]].get(pin) == "OUTPUT":
                    lines.append(f"pin {point} {pin} {source_of(pin_nets[0])}")
        lines.append(f"pin {point} D {source_of(inst['pins']['D'][0])}")

    # registers of the same module on the same clock net, whose leaf of the tree a new one joins
    clocks = {}
    for name, master in registers:
        clock = patched.netlist.instances[name]["pins"]["CLK"][0]
        module = name.split(".")[0] + "."
        clocks[name] = sorted(other for other in patched.netlist.registers() - fresh
                              if other.startswith(module)
                              and patched.netlist.instances[other]["pins"].get("CLK") == [clock])
        if not clocks[name]:
            sys.exit(f"cones: no register of {module} shares the clock of {name}")

    with open(args.out, "w") as out:
        for name, master in registers:
            out.write(f"register {name} {master}\n")
            out.write(f"clock {name} {' '.join(clocks[name])}\n")
        for name, master in cells:
            out.write(f"cell {name} {master}\n")
        for net in sorted(set(value for value in nets.values() if value.startswith("eco_"))):
            out.write(f"net {net}\n")
        out.write("\n".join(lines) + "\n")

    print(f"cones: {len(points)} points, {len(registers)} new registers, {len(cells)} cells copied, "
          f"{len(reused)} nets of the frozen synthesis taken, {len(edges)} edge nets")
    kinds = {}
    for _, master in cells:
        kinds[master] = kinds.get(master, 0) + 1
    for master in sorted(kinds):
        print(f"  {master} {kinds[master]}")


def main():
    parser = argparse.ArgumentParser(description="netlists of the ECO: register cuts and fan-in cones")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cut")
    command.add_argument("netlist")
    command.add_argument("registers")
    command.add_argument("out")
    command.set_defaults(run=cut)
    command = commands.add_parser("new")
    command.add_argument("frozen")
    command.add_argument("patched")
    command.set_defaults(run=new_registers)
    command = commands.add_parser("cones")
    command.add_argument("--frozen", required=True)
    command.add_argument("--patched", required=True)
    command.add_argument("--points", required=True)
    command.add_argument("--new", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--copy-all", action="store_true")
    command.add_argument("--out", required=True)
    command.set_defaults(run=cones)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
