"""Sorts the endpoints listed by checks/path_classes.tcl into the classes of doc/plan.rst (Speed
grades) and prints each class's count of failing endpoints, its worst slack and its count under
the listing's bound. An endpoint that no rule places is an error, not a class of its own."""

import argparse
import re
import sys

# first rule that matches wins; each gets (startpoint, endpoint)
LANE_STAGE = re.compile(r"u_lane\.l(\d)_")


def lane_stage(name):
    match = LANE_STAGE.search(name)
    return int(match.group(1)) if match else None


def port(name):
    return "/" not in name


def classify(start, end):
    if re.search(r"/ENA$", end):
        return "clock-gate enables"
    if port(start) or port(end):
        return "port paths"
    if "u_bank_set.g_bank" in start and ".u_macro/" in start:
        return "bank outputs"
    lane_from, lane_to = lane_stage(start), lane_stage(end)
    if lane_to is not None and lane_to >= 4 and (lane_from is None or lane_from >= 3):
        return "addend loop"
    if lane_from is not None and lane_from >= 4 and "u_operands" in end:
        return "addend loop"
    if lane_to is not None or lane_from is not None:
        return "lane arithmetic"
    if "u_operands" in start or "u_operands" in end:
        return "lane arithmetic"
    for unit in ("u_xfer", "north", "u_vbuf", "u_axis_in", "u_axis_out"):
        if unit in start or unit in end:
            if "u_top_bist" in start or "u_top_bist" in end:
                return "BIST"
            return "transfer network"
    if "bist" in start or "bist" in end:
        return "BIST"
    if any(unit in start or unit in end for unit in ("u_dispatch", "u_op_queue", "u_csr", "u_ctrl", "u_slice_ctrl",
                                                      "u_writeback", "u_predecode")):
        return "queue, dispatch and control"
    return None


CLASSES = ["bank outputs", "lane arithmetic", "addend loop", "transfer network", "port paths",
           "clock-gate enables", "BIST", "queue, dispatch and control"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    figures = {name: [0, None, 0] for name in CLASSES}
    header = None
    count = 0
    with open(args.listing) as listing:
        for line in listing:
            if line.startswith("#"):
                header = line[1:].strip()
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"path classes: unparsed line {line!r}")
            slack, start, end = float(fields[0]), fields[1], fields[2]
            name = classify(start, end)
            if name is None:
                sys.exit(f"path classes: no class for {start} -> {end}")
            entry = figures[name]
            entry[2] += 1
            if slack < 0:
                entry[0] += 1
            entry[1] = slack if entry[1] is None else min(entry[1], slack)
            count += 1
    if header is None:
        sys.exit("path classes: the listing has no header line")
    print(f"{args.label}: {header}, {count} endpoints")
    print(f"{'class':30s} {'failing':>8s} {'worst ps':>9s} {'listed':>7s}")
    for name in CLASSES:
        failing, worst, listed = figures[name]
        print(f"{name:30s} {failing:8d} {('%.1f' % worst) if worst is not None else '-':>9s} {listed:7d}")


if __name__ == "__main__":
    main()
