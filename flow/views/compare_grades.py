"""Checks that a faster grade is a drop-in for the base grade: the slice's abstract (outline,
pins, obstructions) is the same, and each level's die, rows, pins, fixed instances (macros and
taps) and supply nets are the same in both grades' routed DEFs, and the synthesized netlists are
the same files."""

import argparse
import re
import sys


def lef_body(path):
    with open(path) as lef:
        lines = [line.rstrip() for line in lef if not line.startswith("#")]
    if not any(line.startswith("MACRO ") for line in lines):
        sys.exit(f"compare grades: no MACRO in {path}")
    return lines


def def_frame(path):
    """Die area, rows, pins with their shapes and places, fixed instances with their places, and
    the special nets' names."""
    frame = {"die": None, "rows": [], "pins": [], "fixed": [], "special": []}
    section = None
    pin = []
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if text.startswith("DIEAREA"):
                frame["die"] = text
            elif text.startswith("ROW "):
                frame["rows"].append(text)
            elif re.match(r"(PINS|COMPONENTS|SPECIALNETS|NETS) \d+ ;", text):
                section = text.split()[0]
            elif text.startswith("END ") and text.split()[1] == section:
                section = None
            elif section == "PINS":
                pin.append(text)
                if text.endswith(";"):
                    frame["pins"].append(" ".join(pin))
                    pin = []
            elif section == "COMPONENTS" and "FIXED" in text:
                frame["fixed"].append(text)
            elif section == "SPECIALNETS" and text.startswith("- "):
                frame["special"].append(text.split()[1])
    if frame["die"] is None or not frame["rows"] or not frame["pins"]:
        sys.exit(f"compare grades: no die area, rows or pins in {path}")
    return frame


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-lef", required=True)
    parser.add_argument("--grade-lef", required=True)
    parser.add_argument("--def", nargs=3, action="append", required=True, metavar=("LEVEL", "BASE", "GRADE"),
                        help="a level's routed DEF in the base grade and in the faster grade")
    parser.add_argument("--same", nargs=2, action="append", default=[], metavar=("BASE", "GRADE"),
                        help="two files that must be equal byte for byte")
    args = parser.parse_args()
    faults = []

    for base_file, grade_file in args.same:
        with open(base_file, "rb") as base, open(grade_file, "rb") as grade:
            if base.read() != grade.read():
                faults.append(f"{grade_file} differs from {base_file}")
            else:
                print(f"compare grades: {grade_file} equals {base_file}")

    base, grade = lef_body(args.base_lef), lef_body(args.grade_lef)
    if base != grade:
        first = next(index for index, pair in enumerate(zip(base + [""], grade + [""])) if pair[0] != pair[1])
        faults.append(f"the slice abstracts differ from line {first + 1}: {base[first] if first < len(base) else 'end'!r} "
                      f"against {grade[first] if first < len(grade) else 'end'!r}")
    else:
        size = next(line.strip() for line in base if line.strip().startswith("SIZE "))
        pins = sum(1 for line in base if line.startswith("  PIN "))
        print(f"compare grades: slice abstracts equal ({size.rstrip(' ;')}, {pins} pins)")

    for level, base_def, grade_def in getattr(args, "def"):
        base, grade = def_frame(base_def), def_frame(grade_def)
        for key, what in (("die", "die area"), ("rows", "rows"), ("pins", "pins"), ("fixed", "fixed instances"),
                          ("special", "supply nets")):
            if base[key] != grade[key]:
                faults.append(f"the {what} of {level} differ")
            else:
                count = 1 if key == "die" else len(base[key])
                print(f"compare grades: {level} {what} equal ({count})")

    for fault in faults:
        print(f"FAIL compare grades: {fault}")
    if faults:
        sys.exit(1)
    print("PASS compare grades")


if __name__ == "__main__":
    main()
