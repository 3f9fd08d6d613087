#!/usr/bin/env python3

import argparse
import re


def main():
    parser = argparse.ArgumentParser(
        description="Copies a netlist with its clock gates taken out, each gated clock joined to the gate's clock input.")
    parser.add_argument("--cells", default="ICG", help="start of the clock gates' cell names")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    gate = re.compile(r"^\s*" + re.escape(args.cells) + r"\w*\s+\S+\s*\((.*?)\);\n", re.MULTILINE | re.DOTALL)
    joins = {}

    def drop(found):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^\s()]+)\s*\)", found.group(1)))
        joins[pins["GCLK"]] = pins["CLK"]
        return ""

    text = gate.sub(drop, text)

    # a gate behind another gate ends on the clock ahead of both
    def source(net):
        while net in joins:
            net = joins[net]
        return net

    connection = re.compile(r"\.(\w+)\(\s*([^\s()]+)\s*\)")
    text = connection.sub(lambda found: f".{found.group(1)}({source(found.group(2))})", text)

    with open(args.out, "w") as out:
        out.write(text)
    print(f"{args.out}: {len(joins)} clock gates taken out")


if __name__ == "__main__":
    main()
