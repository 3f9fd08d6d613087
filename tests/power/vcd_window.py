import argparse
import os
import re
import shutil
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def last_time(path):
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        size = handle.tell()
        handle.seek(max(0, size - 65536))
        tail = handle.read().decode("ascii", "replace")
    stamps = re.findall(r"^#(\d+)\s*$", tail, re.M)
    return int(stamps[-1]) if stamps else None


def main():
    parser = argparse.ArgumentParser(description="checks a window dump and moves it to its place")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--wrapper", default="power_dump")
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    args = parser.parse_args()

    header = []
    scale = None
    first = None
    with open(args.source) as source:
        for line in source:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        for line in source:
            if line.startswith("#"):
                first = int(line[1:])
                break
    text = "".join(header)
    match = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", text)
    if match:
        scale = int(match.group(1)) * UNITS[match.group(2)]
    opening = "$scope module %s $end\n" % args.wrapper
    if scale is None or opening not in header:
        print("FAIL %s has no time scale or no %s scope" % (args.source, args.wrapper))
        return 1

    # the wrapper's scope closes last, just before the definitions end
    header.remove(opening)
    closing = len(header) - 1 - header[::-1].index("$upscope $end\n")
    del header[closing]

    end = last_time(args.source)
    start_ns = first * scale if first is not None else None
    end_ns = end * scale if end is not None else None
    tolerance = 0.001
    if start_ns is None or end_ns is None or abs(start_ns - args.start_ns) > tolerance \
            or abs(end_ns - args.end_ns) > tolerance:
        print("FAIL %s spans %s to %s ns, not the window %.3f to %.3f ns"
              % (args.source, start_ns, end_ns, args.start_ns, args.end_ns))
        return 1

    partial = args.target + ".partial"
    with open(args.source) as source, open(partial, "w") as target:
        target.write("".join(header))
        for line in source:
            if line.startswith("$enddefinitions"):
                break
        shutil.copyfileobj(source, target, 1 << 22)
    os.replace(partial, args.target)
    os.remove(args.source)
    print("window %s: %.3f to %.3f ns, %.3f ns, %.0f MB"
          % (args.target, start_ns, end_ns, end_ns - start_ns, os.path.getsize(args.target) / 1e6))
    return 0


if __name__ == "__main__":
    sys.exit(main())
