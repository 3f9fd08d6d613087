import argparse
import re
import sys
from pathlib import Path

faults = []
lines = []


def expect(ok, text):
    if not ok:
        faults.append(text)


# LEF and DEF
def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        shapes = []
        layer = None
        for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", body):
            if token.group(1):
                layer = token.group(1)
            else:
                shapes.append((layer, tuple(round(float(v), 3) for v in token.group(2).split())))
        use = re.search(r"USE\s+(\w+)", body)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        pins[name] = {"shapes": shapes, "use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1) if direction else None}
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    layers = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, layers


def read_def(path):
    text = Path(path).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        shapes = []
        for port in entry.split("+ PORT")[1:] or [entry]:
            layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", port)
            if not layer or not place:
                continue
            x0, y0, x1, y1 = (float(v) for v in layer.groups()[1:])
            px, py = float(place.group(1)), float(place.group(2))
            if place.group(3) != "N":
                faults.append("DEF pin %s placed in orientation %s, which this check does not read" % (name, place.group(3)))
            shapes.append((layer.group(1), tuple(round(v / unit, 3) for v in (px + x0, py + y0, px + x1, py + y1))))
        use = re.search(r"\+ USE (\w+)", entry)
        pins[name] = {"shapes": shapes, "use": use.group(1) if use else "SIGNAL"}
    straps = {}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for net, body in re.findall(r"^\s*- (\S+)(.*?)\s;\s*$", special.group(1) if special else "", re.M | re.S):
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body):
            half = float(width) / 2
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (float(v) for v in (x0, y0, x1, y1))
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            straps.setdefault(net, set()).add((layer, tuple(round(v / unit, 3) for v in box)))
    routed = set(re.findall(r"(?:ROUTED|NEW) (M\d)\b", re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)))
    return die, pins, straps, routed


def side_of(box, die):
    x0, y0, x1, y1 = box
    if abs(y1 - die[3]) < 0.01:
        return "north"
    if abs(y0 - die[1]) < 0.01:
        return "south"
    if abs(x0 - die[0]) < 0.01:
        return "west"
    if abs(x1 - die[2]) < 0.01:
        return "east"
    return "inside"


def close(a, b, tolerance=0.002):
    return all(abs(p - q) <= tolerance for p, q in zip(a, b))


def check_lef(lef_path, def_path, top_layer):
    size, lef_pins, obstruction = read_lef(lef_path)
    die, def_pins, straps, routed = read_def(def_path)
    expect(size is not None and close(size, (die[2] - die[0], die[3] - die[1])),
           "LEF size %s differs from the die %s" % (size, die))
    signal_lef = {n for n, p in lef_pins.items() if p["use"] not in ("POWER", "GROUND")}
    signal_def = {n for n, p in def_pins.items() if p["use"] not in ("POWER", "GROUND")}
    expect(signal_lef == signal_def, "signal pins only in LEF %s, only in DEF %s"
           % (sorted(signal_lef - signal_def)[:5], sorted(signal_def - signal_lef)[:5]))
    sides = {}
    moved = []
    for name in sorted(signal_lef & signal_def):
        lef_shapes = sorted(lef_pins[name]["shapes"])
        def_shapes = sorted(def_pins[name]["shapes"])
        if len(lef_shapes) != len(def_shapes) or not all(
                a[0] == b[0] and close(a[1], b[1]) for a, b in zip(lef_shapes, def_shapes)):
            moved.append(name)
        for layer, box in lef_shapes:
            key = (side_of(box, (0.0, 0.0, size[0], size[1])), layer)
            sides[key] = sides.get(key, 0) + 1
    expect(not moved, "%d pins differ in layer or shape between LEF and DEF: %s" % (len(moved), moved[:5]))
    expect(("inside", "M1") not in sides and not any(side == "inside" for side, _ in sides),
           "signal pins away from the edge: %s" % {k: v for k, v in sides.items() if k[0] == "inside"})
    for (side, layer), count in sorted(sides.items()):
        lines.append("pins  %-6s %-3s %4d" % (side, layer, count))
    for net in ("VDD", "VSS"):
        pin = lef_pins.get(net)
        expect(pin is not None and pin["use"] in ("POWER", "GROUND"), "no %s supply pin in the LEF" % net)
        if pin is None:
            continue
        # the integrator connects to the highest layer, so its straps must all be pin shapes
        layers = sorted({layer for layer, _ in pin["shapes"]}, key=lambda name: int(name[1:]))
        highest = layers[-1]
        shapes = [(layer, box) for layer, box in pin["shapes"] if layer == highest]
        strap_shapes = {(layer, box) for layer, box in straps.get(net, set()) if layer == highest}
        missing = [s for s in strap_shapes if not any(s[0] == t[0] and close(s[1], t[1], 0.02) for t in shapes)]
        expect(strap_shapes and not missing,
               "%s: %d of the DEF's %d %s straps are not pin shapes in the LEF" % (net, len(missing), len(strap_shapes), highest))
        pitches = sorted({round(box[0] if box[3] - box[1] > box[2] - box[0] else box[1], 3) for _, box in shapes})
        pitch = min((b - a for a, b in zip(pitches, pitches[1:])), default=0.0)
        lines.append("supply %s  %d straps on %s, equal to the DEF's, nearest two of the net %.2f um apart; pin shapes also on %s" %
                     (net, len(shapes), highest, pitch, ",".join(layers[:-1]) or "no other layer"))
    wanted = {"M%d" % n for n in range(1, int(top_layer[1:]) + 1)}
    expect(wanted <= obstruction, "obstructions miss layers %s" % sorted(wanted - obstruction))
    expect(routed <= obstruction, "routed layers without obstruction: %s" % sorted(routed - obstruction))
    lines.append("obstructions on %s" % ",".join(sorted(l for l in obstruction if l.startswith("M"))))
    lines.append("LEF: %d signal pins match the DEF in layer and shape" % len(signal_lef & signal_def))


# port slacks of a view and of the netlist, one session each
def read_slacks(path):
    table = {}
    for row in Path(path).read_text().splitlines():
        name, direction, setup, hold = row.split("\t")
        table[name] = (direction, float(setup), float(hold))
    return table


# A view may be optimistic by 1 ps at most. Pessimism only costs the integrator margin and is
# reported, but past a tenth of the period it is taken as a fault of the view.
def check_liberty(folder, level, corners, pessimism_ps):
    for corner in corners:
        netlist = read_slacks(Path(folder) / ("%s_%s_netlist.tsv" % (level, corner)))
        model = read_slacks(Path(folder) / ("%s_%s_model.tsv" % (level, corner)))
        expect(netlist.keys() == model.keys(), "%s: ports differ between netlist and view" % corner)
        worst = {}
        unconstrained = 0
        for name in sorted(netlist.keys() & model.keys()):
            direction, *reference = netlist[name]
            _, *view = model[name]
            for index, check in enumerate(("setup", "hold")):
                a, b = reference[index], view[index]
                infinite = [abs(v) > 1e20 for v in (a, b)]
                if all(infinite):
                    unconstrained += 1
                    continue
                if any(infinite):
                    faults.append("%s %s %s: timed on one side only (netlist %g, view %g)" % (corner, name, check, a, b))
                    continue
                difference = b - a
                key = (direction, check)
                if key not in worst or abs(difference) > abs(worst[key][0]):
                    worst[key] = (difference, name)
                if difference > 1.0:
                    faults.append("%s %s %s: view %.1f ps optimistic" % (corner, name, check, difference))
                elif difference < -pessimism_ps:
                    faults.append("%s %s %s: view %.1f ps pessimistic" % (corner, name, check, -difference))
        for (direction, check), (difference, name) in sorted(worst.items()):
            lines.append("liberty %s %-6s %-5s view - netlist, largest %+7.1f ps at %s" %
                         (corner, direction, check, difference, name))
        lines.append("liberty %s: %d ports compared, %d checks untimed on both sides" %
                     (corner, len(netlist), unconstrained))


# hand-off SDC against the constraints that sign-off timed
def read_sdc(path, scale):
    text = Path(path).read_text().replace("\\\n", " ")
    clocks, delays, exceptions, cases = {}, {}, [], []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "create_clock":
            name = words[words.index("-name") + 1]
            clocks.setdefault(name, {})["period"] = round(float(words[words.index("-period") + 1]) * scale, 3)
        elif words[0] == "set_clock_uncertainty":
            clocks.setdefault(words[-1], {})[words[1]] = round(float(words[2]) * scale, 3)
        elif words[0] in ("set_input_delay", "set_output_delay"):
            port = re.search(r"get_ports \{?([^}\]]+)\}?\]", line).group(1)
            clock = re.search(r"get_clocks \{?([^}\]]+)\}?\]", line).group(1)
            edge = "-min" if "-min" in words else "-max" if "-max" in words else "both"
            delays[(words[0], port, edge)] = (clock, round(float(words[1]) * scale, 3))
        elif words[0] in ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"):
            numbers = [w for w in words[1:] if re.fullmatch(r"[-\d.]+", w)]
            value = numbers[0] if numbers and words[0] != "set_false_path" else ""
            if value and words[0] != "set_multicycle_path":
                rest = [w for w in words[1:] if w != value]
                value = str(round(float(value) * scale, 3))
            else:
                rest = words[1:]
            exceptions.append((words[0], value, " ".join(rest)))
        elif words[0] == "set_case_analysis":
            cases.append(line)
    return clocks, delays, sorted(exceptions), sorted(cases)


def check_sdc(handoff, effective, label):
    clocks_a, delays_a, exceptions_a, cases_a = read_sdc(handoff, 1.0)
    clocks_b, delays_b, exceptions_b, cases_b = read_sdc(effective, 1000.0)
    expect(clocks_a == clocks_b, "%s: clocks differ: %s against %s" % (label, clocks_a, clocks_b))
    differing = [k for k in delays_a.keys() | delays_b.keys() if delays_a.get(k) != delays_b.get(k)]
    expect(not differing, "%s: %d port budgets differ, e.g. %s" % (label, len(differing),
           [(k, delays_a.get(k), delays_b.get(k)) for k in sorted(differing)[:3]]))
    expect(exceptions_a == exceptions_b, "%s: exceptions differ: %s against %s" %
           (label, [e for e in exceptions_a if e not in exceptions_b][:3], [e for e in exceptions_b if e not in exceptions_a][:3]))
    expect(cases_a == cases_b, "%s: case analysis differs: %s against %s" % (label, cases_a, cases_b))
    lines.append("sdc %s: %d clocks, %d port budgets, %d exceptions, %d case settings equal to sign-off's" %
                 (label, len(clocks_a), len(delays_a), len(exceptions_a), len(cases_a)))


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--handoff", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--top-layer", required=True)
parser.add_argument("--slacks", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--pessimism-ps", type=float, default=101.7)
arguments = parser.parse_args()

handoff = Path(arguments.handoff)
try:
    check_lef(handoff / ("%s.lef" % arguments.level), arguments.def_path, arguments.top_layer)
    check_liberty(arguments.slacks, arguments.level, ("ss", "tt", "ff"), arguments.pessimism_ps)
    for mode in ("func", "shift"):
        for corner in ("ss", "tt", "ff"):
            check_sdc(handoff / ("%s.%s_%s.sdc" % (arguments.level, mode, corner)),
                      Path(arguments.signoff) / "timing" / mode / corner.upper() / "effective.sdc",
                      "%s %s" % (mode, corner))
except (OSError, AttributeError, ValueError, IndexError, KeyError) as error:
    faults.append("could not read the views: %r" % (error,))

for line in lines:
    print(line)
for fault in faults:
    print("FAIL " + fault)
print("%s: %d faults" % (arguments.level, len(faults)))
sys.exit(1 if faults else 0)
