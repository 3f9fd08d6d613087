import argparse
import random
import re
import sys

import netlist


class TraceError(Exception):
    pass


def is_scan_flop(instance):
    return instance.cell.startswith("SDFH")


def is_spare_flop(module, instance):
    """A spare flop for metal-only changes: named spare_*, its clock and data from a tie-low cell."""
    if not instance.name.lstrip("\\").startswith("spare_"):
        return False
    for pin in ("CLK", "D"):
        nets = instance.pins.get(pin, [])
        driver = module.drivers.get(nets[0]) if nets else None
        if driver is None or not driver[0].cell.startswith("TIELO"):
            return False
    return True


def from_enable(module, net, enable):
    """True where net is the enable port behind buffers and an even number of inverters."""
    parity = 0
    for _ in range(64):
        if net == (enable, None):
            return parity == 0
        driver = module.drivers.get(net)
        if driver is None:
            return False
        instance, _ = driver
        if instance.cell.startswith(("BUF", "HB")):
            net = instance.pins["A"][0]
        elif instance.cell.startswith("INV"):
            net = instance.pins["A"][0]
            parity ^= 1
        else:
            return False
    return False


def successors(modules, module, start, enable):
    """Chain elements reached from a net: (kind, object, parity, and gates)."""
    found = []
    seen = set()
    pending = [(start, 0, 0)]
    aliases = {}
    for left, right in module.assigns:
        aliases.setdefault(right, []).append(left)
    while pending:
        net, parity, gates = pending.pop()
        if (net, parity) in seen:
            continue
        seen.add((net, parity))
        name, bit = net
        if module.direction.get(name) == "output" and name == "scan_out":
            found.append(("port", bit, parity, gates))
        for left in aliases.get(net, []):
            pending.append((left, parity, gates))
        for instance, (pin, pin_bit) in module.loads.get(net, []):
            cell = instance.cell
            if is_scan_flop(instance):
                if pin == "SI":
                    found.append(("flop", instance, parity, gates))
            elif cell.startswith(("BUF", "HB")):
                pending.append((instance.pins["Y"][0], parity, gates))
            elif cell.startswith("INV"):
                pending.append((instance.pins["Y"][0], parity ^ 1, gates))
            elif cell.startswith("AND2"):
                other = [p for p in ("A", "B") if p != pin][0]
                if from_enable(module, instance.pins[other][0], enable):
                    pending.append((instance.pins["Y"][0], parity, gates + 1))
            elif pin == "scan_in" and cell in modules:
                found.append(("block", (instance, pin_bit), parity, gates))
    return found


def trace(modules, module, index, enable, prefix):
    """Flops of chain index as (path, instance, parity into its SI), and the parity into scan_out."""
    if module.direction.get("scan_in") != "input":
        raise TraceError("%s has no scan_in port" % module.name)
    net = ("scan_in", index)
    offset = 0
    own_last = False
    flops = []
    names = set()
    while True:
        found = successors(modules, module, net, enable)
        if len(found) != 1:
            raise TraceError("chain %d of %s forks or breaks after %d flops (%d successors)"
                             % (index, module.name, len(flops), len(found)))
        kind, target, parity, gates = found[0]
        parity ^= offset
        offset = 0
        if kind == "port":
            if target != index:
                raise TraceError("chain %d of %s ends on scan_out[%s]" % (index, module.name, target))
            if gates != (1 if own_last else 0):
                raise TraceError("chain %d of %s reaches scan_out through %d gates with scan_en"
                                 % (index, module.name, gates))
            if not flops:
                raise TraceError("chain %d of %s holds no flop" % (index, module.name))
            return flops, parity
        if kind == "flop":
            if target.name in names:
                raise TraceError("chain %d of %s loops at %s" % (index, module.name, target.name))
            names.add(target.name)
            flops.append((prefix, target, parity))
            net = target.pins["QN"][0]
            own_last = True
            continue

        # a hardened block: its own chain, then on from its scan output
        instance, bit = target
        inner, offset = trace(modules, modules[instance.cell], bit, enable, prefix + instance_path(instance))
        path, first, first_parity = inner[0]
        inner[0] = (path, first, first_parity ^ parity)
        flops.extend(inner)
        outputs = dict(netlist.pin_bits(instance, "scan_out", modules))
        net = outputs[("scan_out", bit)]
        own_last = False


def instance_path(instance):
    return netlist.reference((instance.name, None)) + "."


def all_scan_flops(modules, module, prefix, spares):
    """Scan flops below module; spare flops go to the spares list instead."""
    found = []
    for instance in module.instances:
        if is_scan_flop(instance):
            if is_spare_flop(module, instance):
                spares.append(prefix + instance.name)
            else:
                found.append(prefix + instance.name)
        elif instance.cell in modules:
            found.extend(all_scan_flops(modules, modules[instance.cell], prefix + instance_path(instance), spares))
    return found


def probe(prefix, instance, pin):
    return "dut.%s%s.%s" % (prefix, netlist.reference((instance.name, None)), pin)


def hex_bits(bits):
    value = 0
    for position, bit in enumerate(bits):
        value |= bit << position
    return "%d'h%x" % (max(len(bits), 1), value)


def write_bench(path, top, chains, holds, clocks, seed, rounds):
    generator = random.Random(seed)
    ports = [c[0] for c in chains]
    lengths = [len(c[1]) for c in chains]
    longest = max(lengths)
    shifts = longest + 32
    flat = []
    firsts = []
    in_parity = []
    out_parity = []
    polarity = []
    for port, flops, last_parity in chains:
        firsts.append(len(flat))
        steps = [parity for _, _, parity in flops] + [last_parity]
        into = steps[0]
        for position, (prefix, instance, parity) in enumerate(flops):
            if position:
                into ^= 1 ^ parity
            in_parity.append(into)
            flat.append((prefix, instance))
        outward = []
        running = 0
        for position in range(len(flops) - 1, -1, -1):
            running ^= 1 ^ steps[position + 1]
            outward.append(running)
        out_parity.extend(reversed(outward))
        polarity.append(steps[0] ^ running)
    patterns = [[generator.randint(0, 1) for _ in range(shifts)] for _ in range(rounds * len(chains))]

    width = top.bits("scan_in")
    lines = []
    emit = lines.append
    emit("module scan_tb;")
    emit("")
    emit("  timeunit 1ns;")
    emit("  timeprecision 1ps;")
    emit("")
    emit("  localparam int ROUNDS = %d;" % rounds)
    emit("  localparam int CHAINS = %d;" % len(chains))
    emit("  localparam int FLOPS = %d;" % len(flat))
    emit("  localparam int LONGEST = %d;" % longest)
    emit("  localparam int SHIFTS = %d;" % shifts)
    emit("  localparam int PORT [CHAINS] = '{%s};" % ", ".join(map(str, ports)))
    emit("  localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(map(str, lengths)))
    emit("  localparam int FIRST [CHAINS] = '{%s};" % ", ".join(map(str, firsts)))
    emit("  localparam bit [CHAINS-1:0] POLARITY = %s;" % hex_bits(polarity))
    emit("  localparam bit [FLOPS-1:0] IN_PARITY = %s;" % hex_bits(in_parity))
    emit("  localparam bit [FLOPS-1:0] OUT_PARITY = %s;" % hex_bits(out_parity))
    emit("  localparam bit [SHIFTS-1:0] PATTERN [ROUNDS * CHAINS] = '{")
    emit(",\n".join("    %s" % hex_bits(p) for p in patterns))
    emit("  };")
    emit("")

    # ports: clocks share one waveform, held pins keep their value, the rest random
    emit("  reg clk = 1'b0;")
    emit("  reg scan_en = 1'b1;")
    connections = []
    free = []
    for name in top.ports:
        bits = top.bits(name)
        size = len(bits)
        span = "" if bits[0][1] is None else "[%d:%d] " % (bits[0][1], bits[-1][1])
        if name in clocks:
            connections.append((name, "clk"))
        elif name == "scan_en":
            connections.append((name, "scan_en"))
        elif top.direction[name] == "output":
            emit("  wire %s%s;" % (span, name))
            connections.append((name, name))
        else:
            value = holds.get(name, 0)
            emit("  reg %s%s = %d'h%x;" % (span, name, size, value))
            connections.append((name, name))
            if name not in holds and name != "scan_in":
                free.append((name, size))
    emit("")
    emit("  %s dut (" % top.name)
    emit(",\n".join("    .%s(%s)" % pair for pair in connections))
    emit("  );")
    emit("")

    emit("  task automatic apply_inputs(int round);")
    emit("    case (round)")
    for round_index in range(rounds):
        emit("      %d: begin" % round_index)
        for name, size in free:
            emit("        %s = %d'h%x;" % (name, size, generator.getrandbits(size)))
        emit("      end")
    emit("      default: ;")
    emit("    endcase")
    emit("  endtask")

    # flop pins, read only when sampled
    for pin in ("D", "QN", "CLK"):
        emit("  function automatic logic [FLOPS-1:0] flop_%s();" % pin.lower())
        for index, (prefix, instance) in enumerate(flat):
            emit("    flop_%s[%d] = %s;" % (pin.lower(), index, probe(prefix, instance, pin)))
        emit("  endfunction")
        emit("")
    emit("  string flop_name [FLOPS] = '{")
    emit(",\n".join('    "%s%s"' % (prefix.replace("\\", "").replace(" ", ""), instance.name.lstrip("\\"))
                    for prefix, instance in flat))
    emit("  };")
    emit("")
    emit("  localparam int SCAN_BITS = %d;" % len(width))
    emit("")
    with open(BENCH_BODY) as handle:
        lines.append(handle.read().rstrip("\n"))
    emit("")
    emit("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def plant(source, target, cell_pattern, instance_pattern, pin, value):
    """Copies a netlist with one pin of the first matching instance reconnected."""
    with open(source) as handle:
        text = handle.read()
    header = re.compile(r"^ (%s) (%s) +\(" % (cell_pattern, instance_pattern), re.M)
    match = header.search(text)
    if match is None:
        raise SystemExit("no %s instance matches %s" % (cell_pattern, instance_pattern))
    end = text.index(";", match.end())
    body = text[match.end():end]
    changed, count = re.subn(r"\.%s\((.*?)\)" % pin, ".%s(%s)" % (pin, value), body, count=1)
    if count != 1:
        raise SystemExit("%s has no pin %s" % (match.group(2), pin))
    with open(target, "w") as handle:
        handle.write(text[:match.end()] + changed + text[end:])
    print("planted: %s %s, %s = %s" % (match.group(1), match.group(2), pin, value))


def main():
    parser = argparse.ArgumentParser(description="traces the scan chains of a netlist and writes a shift testbench")
    parser.add_argument("--netlist", action="append", default=[], help="netlist files, lower levels included")
    parser.add_argument("--top", help="module whose chains are traced")
    parser.add_argument("--bench", help="testbench to write")
    parser.add_argument("--chains", help="chain list to write")
    parser.add_argument("--clock", action="append", default=[], help="clock ports, driven together")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=16, help="load and capture rounds, each with new inputs")
    parser.add_argument("--plant", nargs=6, metavar=("IN", "OUT", "CELL", "INSTANCE", "PIN", "VALUE"),
                        help="write a copy of a netlist with one pin reconnected")
    args = parser.parse_args()

    if args.plant:
        plant(*args.plant)
        return 0

    modules = netlist.read(args.netlist)
    top = modules[args.top]
    count = len(top.bits("scan_in"))
    chains = []
    errors = []
    placed = {}
    for index in range(count):
        try:
            flops, last_parity = trace(modules, top, index, "scan_en", "")
        except TraceError as error:
            errors.append(str(error))
            continue
        chains.append((index, flops, last_parity))
        for prefix, instance, _ in flops:
            name = prefix + instance.name
            if name in placed:
                errors.append("%s is in chains %d and %d" % (name, placed[name], index))
            placed[name] = index
    spares = []
    every = all_scan_flops(modules, top, "", spares)
    outside = [name for name in every if name not in placed]
    if outside:
        errors.append("%d scan flops outside every chain, such as %s" % (len(outside), outside[0]))

    if args.chains:
        with open(args.chains, "w") as handle:
            for index, flops, last_parity in chains:
                handle.write("chain %d: %d flops\n" % (index, len(flops)))
                for position, (prefix, instance, parity) in enumerate(flops):
                    handle.write("  %d %s%s%s\n" % (position + 1, prefix, instance.name,
                                                    " (inverted into SI)" if parity else ""))
    lengths = [len(c[1]) for c in chains]
    print("trace: %d of %d chains whole, %d of %d scan flops, lengths %d to %d"
          % (len(chains), count, len(placed), len(every), min(lengths, default=0), max(lengths, default=0)))
    print("trace: %d spare flops left out (spare_*, clock and data tied low)" % len(spares))
    for error in errors:
        print("FAIL " + error)
    if errors:
        return 1

    holds = dict(item.split("=") for item in args.hold)
    holds = {name: int(value, 0) for name, value in holds.items()}
    write_bench(args.bench, top, chains, holds, set(args.clock), args.seed, args.rounds)
    return 0


BENCH_BODY = __file__.rsplit("/", 1)[0] + "/scan_check.svh"

if __name__ == "__main__":
    sys.exit(main())
