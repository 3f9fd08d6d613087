#!/usr/bin/env python3
import sys

ZERO, FINITE, INFINITE, NAN = range(4)
QUIET_NAN = 0x7E00
INFINITY = 0x7C00

FMA, LOAD, STORE, BUF_IN, BUF_OUT = 1, 2, 3, 4, 5
STATUS_ILLEGAL = 1
STATUS_FRAMING = 2

SLICES = 4
REGISTERS = 32
WORDS = 16
BUFFER_BEATS = 512
WORD_MASK = (1 << 64) - 1


# binary16 part as (class, sign, biased exponent, significand)
def decode(half):
    sign = half >> 15 & 1
    exponent = half >> 10 & 0x1F
    fraction = half & 0x3FF
    if exponent == 0:
        return ZERO, sign, 0, 0
    if exponent == 31:
        return (NAN if fraction else INFINITE), sign, 31, 0
    return FINITE, sign, exponent, 1024 + fraction


def pre_add(x, y, subtract):
    _, sign_x, exp_x, sig_x = x
    _, sign_y, exp_y, sig_y = y
    sign_y ^= subtract
    exponent = max(exp_x, exp_y)
    sig_x >>= exponent - exp_x
    sig_y >>= exponent - exp_y
    total = (-sig_x if sign_x else sig_x) + (-sig_y if sign_y else sig_y)
    return (1 if total < 0 else 0), exponent, abs(total)


# exact product as a signed integer count of 2^-48
def product(x, pre):
    _, sign_x, exp_x, sig_x = x
    sign_p, exp_p, sig_p = pre
    if sig_x == 0 or sig_p == 0:
        return 0
    magnitude = sig_x * sig_p << (exp_x + exp_p - 2)
    return -magnitude if sign_x ^ sign_p else magnitude


def addend(part):
    _, sign, exponent, significand = part
    if significand == 0:
        return 0
    magnitude = significand << (exponent + 23)
    return -magnitude if sign else magnitude


# round a signed count of 2^-48 to binary16
def round_pack(total):
    if total == 0:
        return 0
    sign = 0x8000 if total < 0 else 0
    magnitude = abs(total)
    shift = magnitude.bit_length() - 11
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 2048:
                kept = 1024
                shift += 1
    else:
        kept = magnitude << -shift
    exponent = shift - 23
    if exponent >= 31:
        return sign | INFINITY
    if exponent < 1:
        return sign
    return sign | exponent << 10 | (kept - 1024)


def component(operands, c_part, products):
    classes = [part[0] for part in operands]
    if NAN in classes or c_part[0] == NAN:
        return QUIET_NAN
    if INFINITE in classes:
        return QUIET_NAN
    if c_part[0] == INFINITE:
        return c_part[1] << 15 | INFINITY
    return round_pack(products + addend(c_part))


def lane_steps(a, b, c, conj_a=0, conj_b=0, neg=0, zero_c=0):
    if zero_c:
        c = 0
    ar = decode(a & 0xFFFF)
    ai = decode((a >> 16 & 0xFFFF) ^ (0x8000 if conj_a else 0))
    br = decode(b & 0xFFFF)
    bi = decode((b >> 16 & 0xFFFF) ^ (0x8000 if conj_b else 0))
    cr = decode(c & 0xFFFF)
    ci = decode(c >> 16 & 0xFFFF)

    p1 = pre_add(ar, ai, 0)
    p2 = pre_add(bi, br, 1)
    p3 = pre_add(br, bi, 0)

    k1 = product(br, p1)
    k2 = product(ar, p2)
    k3 = product(ai, p3)
    if neg:
        k1, k2, k3 = -k1, -k2, -k3

    operands = (ar, ai, br, bi)
    real = component(operands, cr, k1 - k3)
    imag = component(operands, ci, k1 + k2)
    return {
        "p1": p1, "p2": p2, "p3": p3,
        "k1": k1, "k2": k2, "k3": k3,
        "sum_real": k1 - k3 + addend(cr),
        "sum_imag": k1 + k2 + addend(ci),
        "real": real, "imag": imag,
    }


def cfma(a, b, c, conj_a=0, conj_b=0, neg=0, zero_c=0):
    steps = lane_steps(a, b, c, conj_a, conj_b, neg, zero_c)
    return steps["imag"] << 16 | steps["real"]


# element e sits in slice (e mod 8) div 2, lane e mod 2, word e div 8
def element_place(element):
    return element % 8 // 2, element % 2, element // 8


def beats_from_elements(elements):
    beats = []
    for first in range(0, len(elements), 8):
        beat = 0
        for offset, value in enumerate(elements[first:first + 8]):
            beat |= value << (32 * offset)
        beats.append(beat)
    return beats


def encode_op(kind, mask=0xF, words=1, vd=0, va=0, vb=0, vc=0, conj_a=0,
              conj_b=0, neg=0, zero_c=0, buf=0, addr=0):
    op = kind << 61 | mask << 57 | (words - 1) << 53
    op |= vd | va << 5 | vb << 10 | vc << 15
    op |= conj_a << 20 | conj_b << 21 | neg << 22 | zero_c << 23 | buf << 24
    op |= addr << 32
    return op


class Block:
    def __init__(self):
        self.regs = [[[None] * WORDS for _ in range(REGISTERS)]
                     for _ in range(SLICES)]
        self.buf = [None] * BUFFER_BEATS
        self.reset()

    # core reset keeps the registers and the buffer
    def reset(self):
        self.status = 0
        self.err_op = 0
        self.op_count = 0

    def clear_status(self, bits):
        self.status &= ~bits

    def run_bist(self):
        for slice_regs in self.regs:
            for reg in slice_regs:
                reg[:] = [None] * WORDS
        self.buf = [None] * BUFFER_BEATS

    def read_vector(self, reg, length):
        values = []
        for element in range(length):
            slice_index, lane, word = element_place(element)
            data = self.regs[slice_index][reg][word]
            values.append(None if data is None else data >> (32 * lane) & 0xFFFFFFFF)
        return values

    def write_vector(self, reg, elements):
        for element, value in enumerate(elements):
            slice_index, lane, word = element_place(element)
            data = self.regs[slice_index][reg][word] or 0
            data &= ~(0xFFFFFFFF << (32 * lane))
            self.regs[slice_index][reg][word] = data | value << (32 * lane)

    def execute(self, op, ingress=None):
        kind = op >> 61 & 7
        mask = op >> 57 & 0xF
        count = (op >> 53 & 0xF) + 1
        addr = op >> 32 & 0x1FF
        from_buffer = op >> 24 & 1
        slices = [s for s in range(SLICES) if mask >> s & 1]

        self.op_count = (self.op_count + 1) & 0xFFFFFFFF
        if kind not in (FMA, LOAD, STORE, BUF_IN, BUF_OUT) or (kind <= STORE and mask == 0):
            if not self.status & STATUS_ILLEGAL:
                self.err_op = op
            self.status |= STATUS_ILLEGAL
            return []

        if kind == FMA:
            self._fma(op, slices, count)
            return []

        if kind == LOAD:
            if from_buffer:
                beats = [self.buf[(addr + k) % BUFFER_BEATS] for k in range(count)]
            else:
                beats = self._take(ingress, count)
            vd = op & 31
            for k, beat in enumerate(beats):
                for s in slices:
                    self.regs[s][vd][k] = None if beat is None else beat >> (64 * s) & WORD_MASK
            return []

        if kind == STORE:
            vs = op >> 5 & 31
            beats = [self._store_beat(vs, k, slices) for k in range(count)]
            if from_buffer:
                for k, beat in enumerate(beats):
                    self.buf[(addr + k) % BUFFER_BEATS] = beat
                return []
            return self._frame(beats)

        if kind == BUF_IN:
            for k, beat in enumerate(self._take(ingress, count)):
                self.buf[(addr + k) % BUFFER_BEATS] = beat
            return []

        return self._frame([self.buf[(addr + k) % BUFFER_BEATS] for k in range(count)])

    def _fma(self, op, slices, count):
        vd = op & 31
        va = op >> 5 & 31
        vb = op >> 10 & 31
        vc = op >> 15 & 31
        flags = dict(conj_a=op >> 20 & 1, conj_b=op >> 21 & 1,
                     neg=op >> 22 & 1, zero_c=op >> 23 & 1)
        for s in slices:
            regs = self.regs[s]
            for w in range(count):
                a, b = regs[va][w], regs[vb][w]
                c = 0 if flags["zero_c"] else regs[vc][w]
                if a is None or b is None or c is None:
                    regs[vd][w] = None
                    continue
                result = 0
                for lane in range(2):
                    shift = 32 * lane
                    element = cfma(a >> shift & 0xFFFFFFFF, b >> shift & 0xFFFFFFFF,
                                   c >> shift & 0xFFFFFFFF, **flags)
                    result |= element << shift
                regs[vd][w] = result

    # a word outside the mask is zero, an undefined word makes the beat undefined
    def _store_beat(self, vs, word, slices):
        beat = 0
        for s in slices:
            data = self.regs[s][vs][word]
            if data is None:
                return None
            beat |= data << (64 * s)
        return beat

    # ingress tlast only feeds the framing check
    def _take(self, ingress, count):
        if ingress is None or len(ingress) < count:
            raise ValueError("operation needs %d ingress beats" % count)
        beats = []
        for k in range(count):
            data, last = ingress.pop(0)
            if bool(last) != (k == count - 1):
                self.status |= STATUS_FRAMING
            beats.append(data)
        return beats

    @staticmethod
    def _frame(beats):
        return [(beat, int(k == len(beats) - 1)) for k, beat in enumerate(beats)]


def _show_part(name, half):
    kind, sign, exponent, significand = decode(half)
    text = ["zero", "finite", "inf", "nan"][kind]
    return "%s %04x %s s=%d e=%d m=%d" % (name, half, text, sign, exponent, significand)


def main(argv):
    usage = "usage: vdsp_model.py cfma A B C [conj_a] [conj_b] [neg] [zero_c] [FLAGS] [-v]"
    if len(argv) < 4 or argv[0] != "cfma":
        print(usage, file=sys.stderr)
        return 2
    a, b, c = (int(text, 16) & 0xFFFFFFFF for text in argv[1:4])
    flags = dict(conj_a=0, conj_b=0, neg=0, zero_c=0)
    verbose = False
    for token in argv[4:]:
        if token in flags:
            flags[token] = 1
        elif token == "-v":
            verbose = True
        else:
            # flags nibble as in the vector files
            nibble = int(token, 16)
            for bit, name in enumerate(("conj_a", "conj_b", "neg", "zero_c")):
                flags[name] |= nibble >> bit & 1
    steps = lane_steps(a, b, c, **flags)
    if verbose:
        for name, value in ((n, steps[n]) for n in ("p1", "p2", "p3")):
            print("%s sign=%d e=%d m=%d" % (name, *value))
        for name in ("k1", "k2", "k3", "sum_real", "sum_imag"):
            print("%s %d * 2^-48" % (name, steps[name]))
        print(_show_part("real", steps["real"]))
        print(_show_part("imag", steps["imag"]))
    print("%08x" % (steps["imag"] << 16 | steps["real"]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
