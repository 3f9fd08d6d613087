#!/usr/bin/env python3

import argparse
import json
import shutil
import sys

# clock and enable pins of each SRAM model, and its kind
SRAMS = {
    "fakeregfile_128x64": ("bank", [("rclk", "ren_in"), ("wclk", "wen_in")]),
    "fakeram_256x128": ("buffer", [("clk", "ce_in")]),
}


def key(path):
    """Name for matching: escapes dropped, and dots taken as hierarchy, as some simulators split escaped names."""
    return "/".join(part.strip().lstrip("\\") for part in path.split("/")).replace(".", "/")


def read_names(path):
    nets, pin_net, memories = {}, {}, []
    net = None
    with open(path) as names:
        for line in names:
            tag, _, rest = line.rstrip("\n").partition(" ")
            if tag == "N":
                net = rest
                nets[net] = []
            elif tag == "P":
                nets[net].append(rest)
                pin_net.setdefault(rest, net)
            elif tag == "M":
                memories.append(rest.split(" "))
    return nets, pin_net, memories


def read_header(dump, scope):
    """Header lines up to $enddefinitions, the rest of that line, and the path below scope, as the dump
    names it, and code of each one-bit signal."""
    prefix = scope.strip("/").split("/")
    lines, statement, stack, signals = [], [], [], {}
    for line in dump:
        head, mark, tail = line.partition("$enddefinitions")
        lines.append(head)
        for word in head.split():
            statement.append(word)
            if word != "$end":
                continue
            if statement[0] == "$scope":
                stack.append(statement[2])
            elif statement[0] == "$upscope":
                stack.pop()
            elif statement[0] == "$var" and statement[2] == "1":
                if [name.lstrip("\\") for name in stack[:len(prefix)]] == prefix:
                    reference = "".join(statement[4:-1])
                    signals.setdefault("/".join(stack[len(prefix):] + [reference]), statement[3])
            statement = []
        if mark:
            return lines, mark + tail, signals
    sys.exit("the dump has no $enddefinitions")


def pins(args):
    nets, pin_net, _ = read_names(args.names)
    by_key = {key(pin): pin for pin in pin_net}
    net_by_key = {key(net): net for net in nets}
    with open(args.dump, errors="replace") as dump:
        lines, rest, signals = read_header(dump, args.scope)

        # pins that the timer finds by their own name, then the others through their net's signal
        native = {path for path in signals if path in pin_net}
        aliases = {}
        for path, code in signals.items():
            pin = by_key.get(key(path))
            if pin and pin not in native:
                aliases.setdefault(pin, code)
        for path, code in signals.items():
            net = net_by_key.get(key(path))
            if net:
                for pin in nets[net]:
                    if pin not in native:
                        aliases.setdefault(pin, code)

        tree = {}
        for pin, code in aliases.items():
            *instance, port = pin.split("/")
            if not instance:
                continue
            if "[" in port:
                port = port.replace("[", " [", 1)
            tree.setdefault(tuple(instance), []).append((port, code))

        with open(args.out, "w") as out:
            out.writelines(lines)
            top = args.scope.strip("/").split("/")
            for name in top:
                out.write(f"$scope module {name} $end\n")
            for instance in sorted(tree):
                for name in instance:
                    out.write(f"$scope module {name} $end\n")
                for port, code in tree[instance]:
                    out.write(f"$var wire 1 {code} {port} $end\n")
                out.write("$upscope $end\n" * len(instance))
            out.write("$upscope $end\n" * len(top))
            out.write(rest)
            shutil.copyfileobj(dump, out, 1 << 24)
    covered = len(native) + len(aliases)
    print(f"{args.dump}: {len(signals)} scalar signals, {len(native)} pins by name and {len(aliases)} through their "
          f"nets, {covered} of {len(pin_net)} leaf pins ({100.0 * covered / max(len(pin_net), 1):.1f}%)")


def srams(args):
    _, pin_net, memories = read_names(args.names)
    with open(args.dump, errors="replace") as dump:
        _, _, signals = read_header(dump, args.scope)
        by_key = {key(path): code for path, code in signals.items()}

        def code_of(pin):
            code = by_key.get(key(pin))
            if code is None and pin in pin_net:
                code = by_key.get(key(pin_net[pin]))
            if code is None:
                sys.exit(f"{args.dump}: no signal for {pin} or its net")
            return code

        clock = code_of(args.clock)
        macros = []
        for instance, cell in memories:
            if cell not in SRAMS:
                sys.exit(f"{instance}: no access rule for the SRAM {cell}")
            kind, ports = SRAMS[cell]
            macros.append({"instance": instance, "kind": kind, "accessed": 0, "last": -1,
                           "ports": [(code_of(f"{instance}/{port}"), code_of(f"{instance}/{enable}"))
                                     for port, enable in ports]})
        wanted = {clock} | {code for macro in macros for pair in macro["ports"] for code in pair}

        # A macro is accessed in a cycle when its clock rises with an enable high just before the edge.
        values = {code: "x" for code in wanted}
        changes = {}
        cycles = 0

        def settle():
            nonlocal cycles
            if values[clock] == "0" and changes.get(clock) == "1":
                cycles += 1
            for macro in macros:
                for port, enable in macro["ports"]:
                    if values[port] == "0" and changes.get(port) == "1" and values[enable] == "1":
                        if macro["last"] != cycles:
                            macro["accessed"] += 1
                            macro["last"] = cycles
            values.update(changes)
            changes.clear()

        for line in dump:
            first = line[:1]
            if first == "#":
                settle()
            elif first and first in "01xzXZ":
                code = line[1:].strip()
                if code in wanted:
                    changes[code] = first.lower()
        settle()

    if not cycles:
        sys.exit(f"{args.dump}: the clock {args.clock} never rises")
    full = {"bank": args.bank_mw, "buffer": args.buffer_mw}
    result = {"cycles": cycles, "macros": {}, "mw": {"bank": 0.0, "buffer": 0.0}}
    for macro in macros:
        share = macro["accessed"] / cycles
        power = full[macro["kind"]] * (share + args.disabled * (1 - share))
        result["macros"][macro["instance"]] = {"kind": macro["kind"], "enabled": share, "mw": power}
        result["mw"][macro["kind"]] += power
    result["mw"]["total"] = result["mw"]["bank"] + result["mw"]["buffer"]
    json.dump(result, sys.stdout, indent=1)
    print()


def main():
    parser = argparse.ArgumentParser(
        description="Prepares a netlist simulation dump for power analysis and measures its SRAM accesses.")
    commands = parser.add_subparsers(dest="command", required=True)

    pin_command = commands.add_parser("pins", help="declare every leaf pin on the signal of its net")
    pin_command.add_argument("--names", required=True, help="nets, pins and SRAMs of the design")
    pin_command.add_argument("--scope", required=True, help="the design's instance in the dump")
    pin_command.add_argument("dump")
    pin_command.add_argument("out")
    pin_command.set_defaults(run=pins)

    sram_command = commands.add_parser("srams", help="SRAM power from the share of cycles each is accessed")
    sram_command.add_argument("--names", required=True)
    sram_command.add_argument("--scope", required=True)
    sram_command.add_argument("--clock", default="clk", help="the block's clock port")
    sram_command.add_argument("--bank-mw", type=float, required=True, help="a bank accessed every cycle")
    sram_command.add_argument("--buffer-mw", type=float, required=True, help="a buffer macro accessed every cycle")
    sram_command.add_argument("--disabled", type=float, required=True, help="share of that power when disabled")
    sram_command.add_argument("dump")
    sram_command.set_defaults(run=srams)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
