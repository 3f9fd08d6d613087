"""Sorts the hold buffers that checks/hold_classes.tcl lists by the pin that they pad.

Each buffer is sorted by the first pin at the end of its chain and by the worst hold path through
that pin in the mode and corner where its hold slack is least (func or shift, FF or SS): scan inputs inside a
chain, at a slice's chain pins and at the scan ports; functional data by where the path starts and
ends. For each class and level it prints the count, the delay that the buffers add at FF, their
area, their power at TT in the workload, and the causes in figures: the clock arrivals of launch
and capture, the share of paths whose clock paths part at the last buffer before the capture
register (one leaf) and how much hold slack the padded pins keep at sign-off's corner. A line that
does not parse, a buffer without a path or a missing file stops the run.
"""

import argparse
import csv
import os
import re
import statistics
import sys


def read_tsv(path):
    if not os.path.exists(path):
        sys.exit(f"hold classes: {path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"hold classes: {path} has no rows")
    return rows


def number(text):
    return None if text in ("NA", "", None) else float(text)


SLICE = re.compile(r"^u_slice\d+/")
PORT_INPUTS = re.compile(r"^(op_valid|op_data|s_axis_t\w+|m_axis_tready|csr_\w+|rst_n|bist_\w+)")


def module_of(name):
    """The first level of a flat name, without the slice copy."""
    name = SLICE.sub("", name)
    name = name.lstrip("\\")
    match = re.match(r"^(u_[a-z0-9_]+)", name)
    return match.group(1) if match else "(top cells)"


def scan_class(sink, start, end):
    if "/" not in start and start.startswith("scan_in"):
        return "scan: at a scan port"
    if "/" not in end and end.startswith("scan_out"):
        return "scan: at a scan port"
    if "/" not in sink and sink.startswith("scan_out"):
        return "scan: at a scan port"
    if bool(SLICE.match(start)) != bool(SLICE.match(end)):
        return "scan: at a slice's chain pins"
    return "scan: inside a chain"


def functional_class(level, start, end):
    in_slice_start = bool(SLICE.match(start))
    in_slice_end = bool(SLICE.match(end))
    if level == "top":
        if in_slice_start and not in_slice_end:
            return "data: out of the slices"
        if in_slice_end and not in_slice_start:
            return "data: into the slices"
    start_module = module_of(start) if "/" in start else "port"
    end_module = module_of(end) if "/" in end else "port"
    if start_module == "port" or end_module == "port":
        return "data: ingress and port registers"
    if start_module == end_module == "u_axis_out" and ".slot" in start and ".slot" in end:
        return "data: egress FIFO slot to slot"
    if "u_axis_in" in (start_module, end_module):
        return "data: ingress and port registers"
    if "u_csr_regs" in (start_module, end_module) or "sync" in start + end:
        return "data: register port and synchronizers"
    if "bist" in start_module + end_module:
        return "data: BIST"
    return f"data: other ({end_module})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--grade", required=True)
    args = parser.parse_args()

    buffers = read_tsv(os.path.join(args.folder, "buffers_func_ff.tsv"))
    # a buffer that only scan shift times has its delay from that mode's session
    shift_delay = {row["buffer"]: row["delay"] for row in read_tsv(os.path.join(args.folder, "buffers_shift_ff.tsv"))}
    power = {row["buffer"]: row for row in read_tsv(os.path.join(args.folder, "buffers_func_tt.tsv"))}
    sinks = {}
    for mode in ("func ff", "shift ff", "func ss", "shift ss"):
        for row in read_tsv(os.path.join(args.folder, f"sinks_{mode.replace(' ', '_')}.tsv")):
            sinks.setdefault(row["sink"], {})[mode] = row

    classes = {}
    for row in buffers:
        name = row["buffer"]
        first = row["sinks"].split(",")[0]
        if not first or first not in sinks:
            sys.exit(f"hold classes: {name} pads no listed pin ({row['sinks']!r})")
        found = {mode: sinks[first][mode] for mode in sinks[first] if sinks[first][mode]["slack"] != "NA"}
        if not found:
            sys.exit(f"hold classes: no hold path through {first}, padded by {name}")
        mode = min(found, key=lambda key: float(found[key]["slack"]))
        path = found[mode]
        is_scan = first.endswith("/SI") or "scan" in first.rsplit("/", 1)[-1]
        if is_scan:
            kind = scan_class(first, path["startpoint"], path["endpoint"])
        else:
            kind = functional_class(row["level"], path["startpoint"], path["endpoint"])
        if name not in power:
            sys.exit(f"hold classes: {name} has no power figure")
        level = "top" if row["level"] == "top" else "slice"
        entry = classes.setdefault((level, kind), {
            "count": 0, "delay": 0.0, "area": 0.0, "dynamic": 0.0, "leakage": 0.0,
            "pins": {}, "modes": {}})
        entry["count"] += 1
        delay = number(row["delay"])
        if delay is None:
            delay = number(shift_delay.get(name))
        if delay is None:
            sys.exit(f"hold classes: {name} has no delay")
        entry["delay"] += delay
        entry["area"] += float(row["area"])
        entry["dynamic"] += number(power[name]["dynamic_w"]) or 0.0
        entry["leakage"] += number(power[name]["leakage_w"]) or 0.0
        entry["pins"][first] = path
        entry["modes"][mode] = entry["modes"].get(mode, 0) + 1

    print(f"hold buffers, grade {args.grade}: by class, delay at FF, area, power at TT in the workload")
    header = (f"{'level':6} {'class':44} {'buffers':>7} {'pins':>6} {'ps/pin':>7} {'area um2':>9} "
              f"{'dyn uW':>8} {'leak nW':>8} {'skew ps':>8} {'slack ps':>9} {'one leaf':>8} {'binds':>24}")
    print(header)
    totals = {}
    for (level, kind) in sorted(classes):
        entry = classes[(level, kind)]
        pins = entry["pins"]
        skews = []
        slacks = []
        leaf = 0
        for path in pins.values():
            launch, capture = number(path["launch_arrival"]), number(path["capture_arrival"])
            if launch is not None and capture is not None:
                skews.append(capture - launch)
            slacks.append(float(path["slack"]))
            if path["parting"] not in ("NA", "none") and path["parting"].rsplit(":", 1)[1] == "0":
                leaf += 1
        skew = f"{statistics.median(skews):.1f}" if skews else "NA"
        modes = "/".join(f"{mode} {count}" for mode, count in sorted(entry["modes"].items()))
        print(f"{level:6} {kind:44} {entry['count']:7d} {len(pins):6d} {entry['delay'] / len(pins):7.1f} "
              f"{entry['area']:9.1f} {entry['dynamic'] * 1e6:8.1f} {entry['leakage'] * 1e9:8.2f} {skew:>8} "
              f"{statistics.median(slacks):9.1f} {100.0 * leaf / len(pins):7.0f}% {modes:>24}")
        total = totals.setdefault(level, [0, 0.0, 0.0, 0.0])
        total[0] += entry["count"]
        total[1] += entry["area"]
        total[2] += entry["dynamic"]
        total[3] += entry["leakage"]
    for level, (count, area, dynamic, leakage) in sorted(totals.items()):
        print(f"{level:6} {'all':44} {count:7d} {'':6} {'':7} {area:9.1f} {dynamic * 1e6:8.1f} {leakage * 1e9:8.2f}")
    print("ps/pin: the delay that the buffers add to each padded pin at FF; skew: median capture minus "
          "launch clock arrival in the binding mode and corner (launch early, capture late); slack: median hold slack of the padded pins in their binding mode and corner; "
          "one leaf: share of padded pins whose launch and capture registers hang on one clock cell")


if __name__ == "__main__":
    main()
