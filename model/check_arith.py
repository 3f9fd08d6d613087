#!/usr/bin/env python3
import argparse
import math
import os
import random
import struct
import sys
import time
from fractions import Fraction

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vdsp_model as model

TWO = Fraction(2)
MIN_NORMAL = TWO ** -14
OVERFLOW = TWO ** 16
PART_NAMES = ("ar", "ai", "br", "bi", "cr", "ci")


# exact rational reference

def read_half(bits):
    negative = bits & 0x8000
    field = bits >> 10 & 0x1F
    fraction = bits & 0x3FF
    if field == 31:
        return ("nan" if fraction else "inf"), (-1 if negative else 1), 31
    if field == 0:
        return "num", Fraction(0), 0
    value = (1024 + fraction) * TWO ** (field - 25)
    return "num", (-value if negative else value), field


def truncated_sum(x, y, subtract):
    _, x_value, x_field = x
    _, y_value, y_field = y
    if subtract:
        y_value = -y_value
    unit = TWO ** (max(x_field, y_field) - 25)
    return (math.trunc(x_value / unit) + math.trunc(y_value / unit)) * unit


def to_half(total):
    if total == 0:
        return 0, "zero"
    sign = 0x8000 if total < 0 else 0
    size = abs(total)
    scale = size.numerator.bit_length() - size.denominator.bit_length() - 10
    while size / TWO ** scale >= 2048:
        scale += 1
    while size / TWO ** scale < 1024:
        scale -= 1
    scaled = size / TWO ** scale
    whole = math.floor(scaled)
    excess = scaled - whole
    note = "exact" if excess == 0 else "inexact"
    if excess == Fraction(1, 2):
        note = "tie-odd" if whole % 2 else "tie-even"
    if excess > Fraction(1, 2) or (excess == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 2048:
        whole = 1024
        scale += 1
    rounded = whole * TWO ** scale
    if rounded >= OVERFLOW:
        return sign | 0x7C00, note
    if rounded < MIN_NORMAL:
        return sign, note
    return sign | (scale + 25) << 10 | (whole - 1024), note


def reference_detail(a, b, c, flags):
    conj_a, conj_b, neg, zero_c = (flags >> bit & 1 for bit in range(4))
    if zero_c:
        c = 0
    raw = (a & 0xFFFF, (a >> 16) ^ (conj_a << 15), b & 0xFFFF,
           (b >> 16) ^ (conj_b << 15), c & 0xFFFF, c >> 16)
    parts = dict(zip(PART_NAMES, (read_half(bits & 0xFFFF) for bits in raw)))
    ar, ai, br, bi, cr, ci = (parts[name] for name in PART_NAMES)

    k1 = br[1] * truncated_sum(ar, ai, False) if br[0] == "num" else None
    k2 = ar[1] * truncated_sum(bi, br, True) if ar[0] == "num" else None
    k3 = ai[1] * truncated_sum(br, bi, False) if ai[0] == "num" else None
    if neg and None not in (k1, k2, k3):
        k1, k2, k3 = -k1, -k2, -k3

    detail = {"parts": parts, "k1": k1, "k2": k2, "k3": k3, "cr": cr, "ci": ci}
    result = 0
    for shift, name, c_part in ((0, "real", cr), (16, "imag", ci)):
        tags = [part[0] for part in (ar, ai, br, bi)]
        if "nan" in tags or c_part[0] == "nan":
            half, note, total = 0x7E00, "nan", None
        elif "inf" in tags:
            half, note, total = 0x7E00, "inf-operand", None
        elif c_part[0] == "inf":
            half, note, total = (0xFC00 if c_part[1] < 0 else 0x7C00), "inf-addend", None
        else:
            total = (k1 - k3 if name == "real" else k1 + k2) + c_part[1]
            half, note = to_half(total)
        detail[name] = (half, note, total)
        result |= half << shift
    return result, detail


def reference(a, b, c, flags):
    return reference_detail(a, b, c, flags)[0]


# coverage classes

def classify(a, b, c, flags, detail):
    tags = {"flags-%x" % flags}
    for name, (kind, value, field) in detail["parts"].items():
        if kind in ("nan", "inf"):
            tags.add("%s-%s" % (kind, name))
    raw = (a & 0xFFFF, a >> 16, b & 0xFFFF, b >> 16, c & 0xFFFF, c >> 16)
    for name, bits in zip(PART_NAMES, raw):
        if name in ("cr", "ci") and flags & 8:
            continue
        if bits & 0x7C00 == 0 and bits & 0x3FF:
            tags.add("subnormal-" + name)

    for name in ("real", "imag"):
        half, note, total = detail[name]
        if total is None:
            continue
        size = abs(total)
        terms = [detail["k1"], detail["k3"] if name == "real" else detail["k2"],
                 detail["cr" if name == "real" else "ci"][1]]
        if total == 0 and any(terms):
            tags.add("zero-sum")
        if note in ("tie-even", "tie-odd"):
            tags.add(note)
        if total != 0 and half & 0x7FFF == 0:
            tags.add("flush")
            if size >= MIN_NORMAL / 2:
                tags.add("flush-near-min")
            if half == 0x8000:
                tags.add("flush-negative")
        if 0 < size < MIN_NORMAL and half & 0x7FFF == 0x0400:
            tags.add("round-up-to-min")
        if MIN_NORMAL <= size <= MIN_NORMAL + TWO ** -24:
            tags.add("just-above-min")
        if half & 0x7FFF == 0x7C00:
            tags.add("overflow")
            if size < OVERFLOW:
                tags.add("round-to-overflow")
        if half & 0x7FFF == 0x7BFF:
            tags.add("max-finite")
            if size > 65504:
                tags.add("round-down-to-max")

    k1, k3, cr = detail["k1"], detail["k3"], detail["cr"][1]
    if detail["real"][2] is not None and k1:
        gap = abs(k1 - k3)
        if gap == 0:
            tags.add("exact-cancel-real")
        elif gap * 2 ** 16 <= abs(k1) and abs(cr) * 2 ** 16 <= abs(k1):
            tags.add("deep-cancel-real")
    return tags


REQUIRED = (["%s-%s" % (kind, name) for kind in ("nan", "inf", "subnormal")
             for name in PART_NAMES]
            + ["flags-%x" % flags for flags in range(16)]
            + ["zero-sum", "tie-even", "tie-odd", "flush", "flush-near-min",
               "flush-negative", "round-up-to-min", "just-above-min", "overflow",
               "round-to-overflow", "max-finite", "round-down-to-max",
               "exact-cancel-real", "deep-cancel-real"])


# operand construction

def half_of(value):
    bits = struct.unpack("<H", struct.pack("<e", value))[0]
    if struct.unpack("<e", struct.pack("<H", bits))[0] != value:
        raise ValueError("%r is not a binary16 value" % value)
    return bits


def nearest_half(value):
    try:
        return struct.unpack("<H", struct.pack("<e", float(value)))[0]
    except OverflowError:
        return 0xFBFF if value < 0 else 0x7BFF


def pack(real, imag):
    return imag << 16 | real


def normal(rng, low=1, high=30):
    return rng.getrandbits(1) << 15 | rng.randint(low, high) << 10 | rng.getrandbits(10)


def subnormal(rng):
    return rng.getrandbits(1) << 15 | rng.randint(1, 1023)


def nan(rng):
    return rng.getrandbits(1) << 15 | 0x7C00 | rng.randint(1, 1023)


def any_part(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.getrandbits(1) << 15
    if pick < 0.15:
        return subnormal(rng)
    return normal(rng)


def near(rng, centre, spread):
    return max(1, min(30, centre + rng.randint(-spread, spread)))


def close_operands(rng, centre=None, spread=2):
    if centre is None:
        centre = rng.randint(1, 30)
    parts = [rng.getrandbits(1) << 15 | near(rng, centre, spread) << 10 | rng.getrandbits(10)
             for _ in range(4)]
    c_centre = 2 * centre - 15
    c_parts = [rng.getrandbits(1) << 15 | near(rng, c_centre, 3) << 10 | rng.getrandbits(10)
               for _ in range(2)]
    return pack(parts[0], parts[1]), pack(parts[2], parts[3]), pack(*c_parts)


# c that cancels the products to the nearest binary16
def cancelling_addend(a, b, flags):
    _, detail = reference_detail(a, b, 0, flags & 7)
    k1, k2, k3 = detail["k1"], detail["k2"], detail["k3"]
    if None in (k1, k2, k3):
        return 0
    return pack(nearest_half(-(k1 - k3)), nearest_half(-(k1 + k2)))


def directed_cases(rng):
    cases = []

    # nan and infinity in each part
    for index in range(6):
        for special in ("nan", "+inf", "-inf"):
            for _ in range(8):
                parts = [any_part(rng) for _ in range(6)]
                if special == "nan":
                    parts[index] = nan(rng)
                else:
                    parts[index] = 0x7C00 | (0x8000 if special == "-inf" else 0)
                if rng.random() < 0.2:
                    parts[rng.randrange(6)] = rng.choice((0x7C00, 0xFC00, 0x7E00))
                flags = rng.getrandbits(4)
                if index >= 4:
                    flags &= 7
                cases.append((pack(parts[0], parts[1]), pack(parts[2], parts[3]),
                              pack(parts[4], parts[5]), flags))

    # subnormal inputs, one part and all parts
    for index in range(6):
        for _ in range(10):
            a, b, c = close_operands(rng)
            shift = 16 * (index % 2)
            value = subnormal(rng) << shift
            keep = ~(0xFFFF << shift)
            if index < 2:
                a = a & keep | value
            elif index < 4:
                b = b & keep | value
            else:
                c = c & keep | value
            cases.append((a, b, c, rng.getrandbits(3)))
    for _ in range(6):
        cases.append((pack(subnormal(rng), subnormal(rng)), pack(subnormal(rng), subnormal(rng)),
                      pack(subnormal(rng), subnormal(rng)), rng.getrandbits(4)))

    # signed zeros
    zeros = (0x0000, 0x8000)
    for _ in range(40):
        parts = [rng.choice(zeros) if rng.random() < 0.6 else normal(rng, 10, 20) for _ in range(6)]
        cases.append((pack(parts[0], parts[1]), pack(parts[2], parts[3]),
                      pack(parts[4], parts[5]), rng.getrandbits(4)))

    # every flag combination on plain operands
    plain = [
        (pack(half_of(1.0), half_of(2.0)), pack(half_of(3.0), half_of(-1.0)),
         pack(half_of(0.5), half_of(0.25))),
        (pack(half_of(-1.5), half_of(0.75)), pack(half_of(0.125), half_of(6.0)),
         pack(half_of(-3.0), half_of(10.0))),
    ]
    for _ in range(10):
        plain.append(close_operands(rng))
    for a, b, c in plain:
        for flags in range(16):
            cases.append((a, b, c, flags))

    # deep cancellation of k1 and k3, parts of a and of b share an exponent
    cancelling = []
    while len(cancelling) < 150:
        m1, m2, m3 = (rng.randint(1024, 2047) for _ in range(3))
        m4 = round(m1 * m2 / m3)
        if not 1024 <= m4 <= 2047 or abs(m1 * m2 - m3 * m4) > 16:
            continue
        exp_a = rng.randint(5, 25)
        exp_b = max(1, min(30, rng.randint(33, 41) - exp_a))
        sign_a = rng.getrandbits(1) << 15
        sign_b = rng.getrandbits(1) << 15
        ar = sign_a | exp_a << 10 | (m1 - 1024)
        ai = sign_a | exp_a << 10 | (m3 - 1024)
        br = sign_b | exp_b << 10 | (m2 - 1024)
        bi = sign_b | exp_b << 10 | (m4 - 1024)
        addend_real = rng.choice((0, 0x8000, normal(rng, 1, 4), rng.getrandbits(1) << 15 | 0x0400))
        flags = rng.choice((0, 4, 8, 12))
        cancelling.append((pack(ar, ai), pack(br, bi), pack(addend_real, normal(rng)), flags))
    cases += cancelling

    # exact zero sums and near cancellation by c
    for _ in range(30):
        x = half_of(rng.choice((1, -1)) * rng.randint(1, 31) * 2.0 ** rng.randint(-6, 3))
        y = half_of(rng.choice((1, -1)) * rng.randint(1, 31) * 2.0 ** rng.randint(-6, 3))
        z = half_of(rng.choice((1, -1)) * rng.randint(16, 31) * 2.0 ** rng.randint(-6, 3))
        for flags in (0, 1, 4, 6):
            a = pack(x, 0)
            b = pack(y, z) if (y >> 10 & 31) == (z >> 10 & 31) else pack(y, 0)
            cases.append((a, b, cancelling_addend(a, b, flags), flags))
    for _ in range(40):
        a, b, _ = close_operands(rng, rng.randint(8, 22))
        flags = rng.getrandbits(3)
        cases.append((a, b, cancelling_addend(a, b, flags), flags))

    # rounding ties from one product, both parities
    ties = {0: 0, 1: 0}
    while min(ties.values()) < 40:
        m1, m2 = rng.randint(1024, 2047), rng.randint(1024, 2047)
        odd = m1 * m2
        while odd % 2 == 0:
            odd //= 2
        if odd.bit_length() != 12:
            continue
        parity = odd >> 1 & 1
        if ties[parity] >= 40:
            continue
        ties[parity] += 1
        exp_x = rng.randint(8, 22)
        exp_y = max(1, min(30, rng.randint(25, 35) - exp_x))
        x = rng.getrandbits(1) << 15 | exp_x << 10 | (m1 - 1024)
        y = exp_y << 10 | (m2 - 1024)
        if rng.getrandbits(1):
            cases.append((pack(x, 0), pack(y, 0), 0, 8))
        else:
            cases.append((pack(x, 0), pack(0, y), 0, 8))

    # rounding ties from c plus half an ulp, including carries into the next binade
    for _ in range(80):
        exponent = rng.randint(3, 28)
        fraction = rng.choice((rng.getrandbits(10), 1023, 1022))
        sign = rng.getrandbits(1)
        addend_part = sign << 15 | exponent << 10 | fraction
        half_ulp = 2.0 ** (exponent - 26)
        x = half_of(2.0 ** math.floor(math.log2(half_ulp) / 2))
        y = half_of(half_ulp / struct.unpack("<e", struct.pack("<H", x))[0])
        if sign:
            x |= 0x8000
        cases.append((pack(x, 0), pack(y, 0), pack(addend_part, addend_part), 0))
        cases.append((pack(x, 0), pack(0, y), pack(addend_part, addend_part), 0))

    # sums on both sides of 2^-14
    small = [2.0 ** -28, 2.0 ** -27, 1.5 * 2.0 ** -27, 2.0 ** -26, 1.5 * 2.0 ** -26,
             2.0 ** -25, 3 * 2.0 ** -25, 2.0 ** -24, 1.25 * 2.0 ** -24]
    for tiny in small:
        for sign in (1, -1):
            x = half_of(sign * 2.0 ** -14)
            y = half_of(tiny * 2.0 ** 14)
            for addend_value in (2.0 ** -14, -(2.0 ** -14), 2.0 ** -13, -(2.0 ** -13)):
                addend_part = half_of(addend_value)
                cases.append((pack(x, 0), pack(y, 0), pack(addend_part, 0), 0))
                cases.append((pack(x, 0), pack(0, y), pack(0, addend_part), 0))
    for _ in range(80):
        x = normal(rng, 1, 6)
        y = normal(rng, 1, 6) & 0x7FFF
        addend_part = rng.getrandbits(1) << 15 | rng.randint(1, 2) << 10 | rng.getrandbits(3)
        cases.append((pack(x, 0), pack(y, y), pack(addend_part, addend_part), rng.getrandbits(3)))
    for _ in range(40):
        m1, m2 = rng.randint(1024, 2047), rng.randint(1024, 2047)
        exponent_sum = 14 + (0 if m1 * m2 >= 1 << 21 else 1)
        exp_x = rng.randint(1, exponent_sum - 1)
        x = rng.getrandbits(1) << 15 | exp_x << 10 | (m1 - 1024)
        y = (exponent_sum - exp_x) << 10 | (m2 - 1024)
        cases.append((pack(x, 0), pack(y, y), 0, 8))
    for _ in range(40):
        a, b, c = close_operands(rng, rng.randint(4, 8), 1)
        cases.append((a, b, pack(nearest_half(2.0 ** -14 * rng.choice((1, -1))), 0), rng.getrandbits(3)))

    # overflow to infinity and to 65504
    big = [8.0, 15.0, 15.5, 15.9375, 16.0, 17.0, 32.0, 64.0]
    for tiny in big:
        for sign in (1, -1):
            x = half_of(sign * tiny / 4)
            y = half_of(4.0)
            addend_part = half_of(sign * 65504.0)
            cases.append((pack(x, 0), pack(y, 0), pack(addend_part, 0), 0))
            cases.append((pack(x, 0), pack(0, y), pack(0, addend_part), 0))
            cases.append((pack(x, 0), pack(y, 0), pack(addend_part ^ 0x8000, 0), 4))
    for x_value, y_value in ((256.0, 256.0), (255.875, 255.875), (255.75, 256.0), (511.5, 128.0),
                             (255.875, 256.0), (32752.0, 2.0), (65504.0, 1.0), (65504.0, 65504.0)):
        for sign in (1, -1):
            x = half_of(sign * x_value)
            y = half_of(y_value)
            cases.append((pack(x, 0), pack(y, y), 0, 8))
            cases.append((pack(x, 0), pack(y, 0), pack(x, 0), 0))
    for _ in range(60):
        a, b, c = close_operands(rng, rng.randint(22, 24), 1)
        cases.append((a, b, c, rng.getrandbits(4)))

    return cases


def random_case(rng):
    pick = rng.random()
    if pick < 0.4:
        return rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(4)
    if pick < 0.7:
        a, b, c = close_operands(rng)
        return a, b, c, rng.getrandbits(4)
    if pick < 0.85:
        a, b, _ = close_operands(rng, rng.randint(4, 26))
        flags = rng.getrandbits(3)
        return a, b, cancelling_addend(a, b, flags), flags
    if pick < 0.925:
        a, b, c = close_operands(rng, rng.randint(1, 9))
        return a, b, c, rng.getrandbits(4)
    a, b, c = close_operands(rng, rng.randint(20, 30))
    return a, b, c, rng.getrandbits(4)


def model_result(a, b, c, flags):
    return model.cfma(a, b, c, conj_a=flags & 1, conj_b=flags >> 1 & 1,
                      neg=flags >> 2 & 1, zero_c=flags >> 3 & 1)


# deliberate model faults, to show that this check fails on a bad model
def install_fault(name):
    round_pack = model.round_pack
    pre_add = model.pre_add
    component = model.component

    def ties_away(total):
        half = round_pack(total)
        size = abs(total)
        shift = size.bit_length() - 11
        if shift > 0 and half & 0x7C00 not in (0, 0x7C00):
            kept = size >> shift
            if size - (kept << shift) == 1 << (shift - 1) and kept % 2 == 0:
                half += 1
        return half

    def no_flush(total):
        half = round_pack(total)
        if total == 0 or half & 0x7FFF:
            return half
        step, rest = divmod(abs(total), 1 << 24)
        if rest > 1 << 23 or (rest == 1 << 23 and step & 1):
            step += 1
        return (half & 0x8000) | step

    def flush_early(total):
        if 0 < abs(total) < 1 << 34:
            return 0x8000 if total < 0 else 0
        return round_pack(total)

    def short_sum(total):
        size = abs(total) >> 24 << 24
        return round_pack(-size if total < 0 else size)

    def preadd_nearest(x, y, subtract):
        shift = abs(x[2] - y[2])
        if shift == 0 or shift > 11:
            return pre_add(x, y, subtract)
        small, large = (x, y) if x[2] < y[2] else (y, x)
        rounded = (small[0], small[1], large[2], (small[3] + (1 << (shift - 1))) >> shift << shift)
        if small is x:
            return pre_add(rounded, y, subtract)
        return pre_add(x, rounded, subtract)

    def nan_sign(operands, c_part, products):
        half = component(operands, c_part, products)
        return 0xFE00 if half == 0x7E00 else half

    faults = {"ties-away": ("round_pack", ties_away), "no-flush": ("round_pack", no_flush),
              "flush-early": ("round_pack", flush_early), "short-sum": ("round_pack", short_sum),
              "preadd-nearest": ("pre_add", preadd_nearest), "nan-sign": ("component", nan_sign)}
    attribute, replacement = faults[name]
    setattr(model, attribute, replacement)


FAULTS = ("ties-away", "no-flush", "flush-early", "short-sum", "preadd-nearest", "nan-sign")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--fault", choices=FAULTS)
    parser.add_argument("--show", type=int, default=10, help="mismatches to print")
    args = parser.parse_args()
    if args.fault:
        install_fault(args.fault)
        print("model fault installed: %s" % args.fault)

    rng = random.Random(args.seed)
    started = time.time()
    passed = failed = 0
    coverage = dict.fromkeys(REQUIRED, 0)

    def run(case, source):
        nonlocal passed, failed
        a, b, c, flags = case
        expected, detail = reference_detail(a, b, c, flags)
        if source == "directed":
            for tag in classify(a, b, c, flags, detail):
                if tag in coverage:
                    coverage[tag] += 1
        try:
            got = model_result(a, b, c, flags)
        except Exception as error:
            got = "%s: %s" % (type(error).__name__, error)
        if got == expected:
            passed += 1
            return
        failed += 1
        if failed <= args.show:
            shown = got if isinstance(got, str) else "%08x" % got
            print("mismatch %s: %08x %08x %08x %x model %s reference %08x"
                  % (source, a, b, c, flags, shown, expected))

    directed = directed_cases(rng)
    for case in directed:
        run(case, "directed")
    for _ in range(args.count):
        run(random_case(rng), "random")

    holes = [tag for tag, hits in coverage.items() if hits == 0]
    print("directed %d, random %d, %.1f s" % (len(directed), args.count, time.time() - started))
    print("coverage of directed classes: " + ", ".join("%s %d" % item for item in coverage.items()))
    for tag in holes:
        print("coverage hole: %s" % tag)
    print("%d passed, %d failed" % (passed, failed + len(holes)))
    return 1 if failed or holes else 0


if __name__ == "__main__":
    sys.exit(main())
