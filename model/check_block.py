#!/usr/bin/env python3
import copy
import os
import struct
import sys
import traceback

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vdsp_model import Block

results = {"passed": 0, "failed": 0}


def check(name, got, expected):
    if got == expected:
        results["passed"] += 1
        return
    results["failed"] += 1
    print("FAIL %s: got %r, expected %r" % (name, got, expected))


# operation words built from the field table

def op(kind, mask=0xF, length=1, vd=0, va=0, vb=0, vc=0, flags=0, buf=0, addr=0, junk=0):
    word = kind << 61 | mask << 57 | (length - 1) << 53
    word |= vd | va << 5 | vb << 10 | vc << 15 | flags << 20 | buf << 24 | addr << 32
    return word | junk


def half(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


def element(real, imag):
    return half(imag) << 16 | half(real)


def beats_of(elements):
    return [sum(value << (32 * j) for j, value in enumerate(elements[8 * k:8 * k + 8]))
            for k in range(len(elements) // 8)]


def stream(beats):
    return [(beat, int(k == len(beats) - 1)) for k, beat in enumerate(beats)]


def slice_word(beat, slice_index):
    return beat >> (64 * slice_index) & (1 << 64) - 1


def counting(count, start=1):
    return [(start + e) << 16 | (start + e + 0x100) for e in range(count)]


# load, element placement and store on the stream

def test_stream_round_trip():
    block = Block()
    check("power-up register", block.regs[2][3][0], None)
    elements = counting(128)
    ingress = stream(beats_of(elements))
    block.execute(op(2, length=16, vd=3), ingress)
    check("ingress drained", ingress, [])
    check("element 0", block.regs[0][3][0] & 0xFFFFFFFF, elements[0])
    check("element 13", block.regs[2][3][1] >> 32, elements[13])
    check("element 127", block.regs[3][3][15] >> 32, elements[127])
    check("read_vector", block.read_vector(3, 128), elements)
    check("framing clear", block.status, 0)

    egress = block.execute(op(3, length=16, va=3))
    check("store beats", egress, stream(beats_of(elements)))
    check("store of undefined register", block.execute(op(3, length=1, va=9)), [(None, 1)])

    egress = block.execute(op(3, mask=0b0011, length=2, va=3))
    expected = beats_of([value if e % 8 < 4 else 0 for e, value in enumerate(elements[:16])])
    check("store with mask", egress, stream(expected))
    check("op count", block.op_count, 4)


# fma values, flags and masks

def test_fma():
    block = Block()
    a, b, c = element(1.0, 2.0), element(3.0, -1.0), element(0.5, 0.25)
    for reg, value in ((1, a), (2, b), (3, c)):
        block.execute(op(2, length=1, vd=reg), stream(beats_of([value] * 8)))

    block.execute(op(1, length=1, vd=4, va=1, vb=2, vc=3))
    check("fma", block.read_vector(4, 8), [element(5.5, 5.25)] * 8)
    block.execute(op(1, length=1, vd=5, va=1, vb=2, vc=3, flags=1))
    check("fma conj_a", block.read_vector(5, 8), [element(1.5, -6.75)] * 8)
    block.execute(op(1, length=1, vd=6, va=1, vb=2, vc=3, flags=2))
    check("fma conj_b", block.read_vector(6, 8), [element(1.5, 7.25)] * 8)
    block.execute(op(1, length=1, vd=7, va=1, vb=2, vc=3, flags=4))
    check("fma neg", block.read_vector(7, 8), [element(-4.5, -4.75)] * 8)

    # zero_c must not read vc, which is undefined here
    block.execute(op(1, length=1, vd=8, va=1, vb=2, vc=20, flags=8))
    check("fma zero_c", block.read_vector(8, 8), [element(5.0, 5.0)] * 8)
    block.execute(op(1, length=1, vd=9, va=1, vb=2, vc=20))
    check("fma undefined addend", block.read_vector(9, 8), [None] * 8)

    block.execute(op(1, mask=0b1010, length=1, vd=4, va=1, vb=2, vc=3, flags=4))
    expected = [element(-4.5, -4.75) if e % 8 // 2 in (1, 3) else element(5.5, 5.25)
                for e in range(8)]
    check("fma with mask", block.read_vector(4, 8), expected)

    block.execute(op(1, length=1, vd=4, va=1, vb=2, vc=3, junk=0x001F_FFFF_FF00_0000))
    check("unused bits ignored", block.read_vector(4, 8), [element(5.5, 5.25)] * 8)

    # in place, each word reads before it writes
    block.execute(op(2, length=1, vd=10), stream(beats_of([element(1.0, 1.0)] * 8)))
    block.execute(op(1, length=1, vd=10, va=10, vb=10, vc=10))
    check("fma in place", block.read_vector(10, 8), [element(1.0, 3.0)] * 8)

    check("words beyond the length", block.regs[0][4][1], None)


# vector buffer, wrap and masked stores

def test_buffer():
    block = Block()
    beats = [0x1111 << 200 | k for k in range(3)]
    block.execute(op(4, mask=0, length=3, addr=510), stream(beats))
    check("buf_in with mask zero is legal", block.status, 0)
    check("buffer wrap", [block.buf[510], block.buf[511], block.buf[0]], beats)
    check("buf_out", block.execute(op(5, length=3, addr=510)), stream(beats))

    elements = counting(16, 0x40)
    block.execute(op(2, length=2, vd=3), stream(beats_of(elements)))
    block.execute(op(3, mask=0b0100, length=2, va=3, buf=1, addr=511))
    source = beats_of(elements)
    check("store to buffer, whole beat", block.buf[511], slice_word(source[0], 2) << 128)
    check("store to buffer, wrapped", block.buf[0], slice_word(source[1], 2) << 128)
    check("store to buffer, neighbour kept", block.buf[510], beats[0])
    check("store to buffer, no egress", block.execute(op(3, length=1, va=3, buf=1, addr=5)), [])

    block.execute(op(2, mask=0b0110, length=2, vd=7, buf=1, addr=511))
    check("load from buffer, zero slice", block.regs[1][7][0:2], [0, 0])
    check("load from buffer, stored slice", block.regs[2][7][0:2],
          [slice_word(source[0], 2), slice_word(source[1], 2)])
    check("load from buffer, outside mask", [block.regs[0][7][0], block.regs[3][7][1]], [None, None])
    block.execute(op(2, length=1, vd=8, buf=1, addr=300))
    check("load from undefined buffer", block.regs[0][8][0], None)

    block.run_bist()
    check("bist leaves contents undefined", (block.buf[510], block.regs[2][3][0]), (None, None))


# framing bit on ingress

def test_framing():
    block = Block()
    block.execute(op(4, length=2, addr=0), [(5, 0), (6, 1)])
    check("good framing", block.status, 0)
    ingress = [(7, 1), (8, 1), (9, 0)]
    block.execute(op(4, length=2, addr=0), ingress)
    check("early tlast", block.status, 2)
    check("beat used anyway", block.buf[0:2], [7, 8])
    check("third beat left", ingress, [(9, 0)])
    block.clear_status(2)
    block.execute(op(2, length=1, vd=0), ingress)
    check("missing tlast", block.status, 2)
    check("load with bad framing", block.regs[0][0][0], 9)

    try:
        block.execute(op(2, length=2, vd=0), [(1, 0)])
        check("short ingress raises", "no error", "ValueError")
    except ValueError:
        check("short ingress raises", True, True)


# illegal encodings, error capture, counters and reset

def test_illegal():
    block = Block()
    block.execute(op(4, length=1, addr=0), [(0x55, 1)])
    regs = copy.deepcopy(block.regs)
    buffer = list(block.buf)

    first = op(0, length=4, vd=1) | 0x1234
    block.execute(first)
    check("kind 0 illegal", block.status, 1)
    check("error captured", block.err_op, first)
    block.execute(op(6))
    block.execute(op(7))
    check("first error kept", block.err_op, first)

    ingress = [(1, 1)]
    check("fma mask zero", block.execute(op(1, mask=0, vd=2, va=2, vb=2, vc=2)), [])
    check("load mask zero", block.execute(op(2, mask=0, vd=2), ingress), [])
    check("load mask zero takes no beat", ingress, [(1, 1)])
    check("store mask zero", block.execute(op(3, mask=0, va=2)), [])
    check("illegal ops change nothing", (block.regs == regs, block.buf == buffer), (True, True))
    check("op count with illegal ops", block.op_count, 7)

    block.clear_status(1)
    check("clear illegal", block.status, 0)
    check("error kept after clear", block.err_op, first)
    second = op(6, mask=3)
    block.execute(second)
    check("capture after clear", block.err_op, second)

    block.op_count = 0xFFFFFFFF
    block.execute(op(5, length=1, addr=0))
    check("op count wraps", block.op_count, 0)

    block.reset()
    check("reset clears", (block.status, block.err_op, block.op_count), (0, 0, 0))
    check("reset keeps buffer", block.buf[0], 0x55)


def main():
    tests = [test_stream_round_trip, test_fma, test_buffer, test_framing, test_illegal]
    for test in tests:
        try:
            test()
        except Exception:
            results["failed"] += 1
            print("FAIL %s raised" % test.__name__)
            traceback.print_exc()
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
