#!/usr/bin/env python3

import argparse
import itertools
import random
import re

PERIOD_FS = 1017250


def module_nets(path):
    scalars, buses, macros = [], [], []
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);")
    macro = re.compile(r"^\s*(fakeregfile_128x64|fakeram_256x128)\s+\\?(\S+)")
    with open(path) as netlist:
        for line in netlist:
            found = declaration.match(line)
            if found:
                _, high, low, name = found.groups()
                if high is None:
                    scalars.append(name)
                else:
                    buses.append((name, int(high) - int(low) + 1))
                continue
            found = macro.match(line)
            if found:
                macros.append(found.groups())
    return scalars, buses, macros


def codes():
    for number in itertools.count(1):
        text = ""
        while number:
            number, digit = divmod(number, 94)
            text += chr(33 + digit)
        yield text


def main():
    parser = argparse.ArgumentParser(
        description="Writes a small random VCD of the flat block, to try the power check without a simulation.")
    parser.add_argument("--top", required=True, help="netlist of the top")
    parser.add_argument("--slice", required=True, help="netlist of the slice")
    parser.add_argument("--busy", default="", help="levels that switch, of top and u_slice0 to u_slice3")
    parser.add_argument("--rate", type=float, default=0.1, help="chance that a bit of a busy net toggles in a cycle")
    parser.add_argument("--enabled", type=float, default=0.8, help="chance that a busy level's SRAM is enabled")
    parser.add_argument("--cycles", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("out")
    args = parser.parse_args()

    random.seed(args.seed)
    busy = set(args.busy.split(","))
    levels = {"top": module_nets(args.top)}
    for index in range(4):
        levels[f"u_slice{index}"] = module_nets(args.slice)

    # header, with every SRAM's clocks on the block's clock
    new_code = codes()
    clock = next(new_code)
    nets, enables = [], []
    with open(args.out, "w") as out:
        out.write("$timescale 1fs $end\n$scope module vdsp_tb $end\n$scope module dut $end\n")
        for level, (scalars, buses, macros) in levels.items():
            if level != "top":
                out.write(f"$scope module {level} $end\n")
            rate = args.rate if level in busy else 0.0
            for name in scalars:
                if level == "top" and name == "clk":
                    out.write(f"$var wire 1 {clock} clk $end\n")
                    continue
                code = next(new_code)
                out.write(f"$var wire 1 {code} {name} $end\n")
                nets.append([code, [0], rate])
            for name, width in buses:
                code = next(new_code)
                out.write(f"$var wire {width} {code} {name} [{width - 1}:0] $end\n")
                nets.append([code, [0] * width, rate])
            for cell, instance in macros:
                bank = cell.startswith("fakeregfile")
                out.write(f"$scope module {instance} $end\n")
                for port in ["rclk", "wclk"] if bank else ["clk"]:
                    out.write(f"$var wire 1 {clock} {port} $end\n")
                for port in ["ren_in", "wen_in"] if bank else ["ce_in"]:
                    code = next(new_code)
                    out.write(f"$var wire 1 {code} {port} $end\n")
                    enables.append([code, 0, args.enabled if level in busy else 0.0])
                out.write("$upscope $end\n")
            if level != "top":
                out.write("$upscope $end\n")
        out.write("$upscope $end\n$upscope $end\n$enddefinitions $end\n")

        def value(code, bits):
            if len(bits) == 1:
                return f"{bits[0]}{code}\n"
            return "b" + "".join(str(bit) for bit in reversed(bits)) + f" {code}\n"

        out.write(f"#0\n$dumpvars\n0{clock}\n")
        for code, bits, _ in nets:
            out.write(value(code, bits))
        for code, level, _ in enables:
            out.write(f"{level}{code}\n")
        out.write("$end\n")

        # new values just after each rising edge
        for cycle in range(args.cycles):
            out.write(f"#{cycle * PERIOD_FS}\n1{clock}\n")
            for net in nets:
                code, bits, rate = net
                if rate:
                    flips = [random.random() < rate for _ in bits]
                    if any(flips):
                        net[1] = [bit ^ flip for bit, flip in zip(bits, flips)]
                        out.write(value(code, net[1]))
            for enable in enables:
                code, level, chance = enable
                new = int(random.random() < chance)
                if new != level:
                    enable[1] = new
                    out.write(f"{new}{code}\n")
            out.write(f"#{cycle * PERIOD_FS + PERIOD_FS // 2}\n0{clock}\n")
        out.write(f"#{args.cycles * PERIOD_FS}\n")


if __name__ == "__main__":
    main()
