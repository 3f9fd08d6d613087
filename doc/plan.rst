Bowness-VDSP specification
==========================

Bowness-VDSP is a cluster of eight complex FP16 multiply-accumulate lanes for a
5G baseband processor. It runs at 983.04 MHz (period 1017.25 ps) in ASAP7 and is
closed at the SS corner, 0.63 V, 100 C. A sequencer outside the block sends
decoded 64-bit vector operations. Sample data arrives and leaves on 256-bit
AXI4-Stream ports, and a register port at 100 MHz sets the gating policy, reads
status and runs memory BIST.

The block is built as four copies of one hardened slice, ``vdsp_slice``
(instances ``u_slice0`` to ``u_slice3``, west to east), and a top level,
``vdsp_top``. Each slice holds two FMA lanes and four 1R1W bank SRAMs. The top
holds the operation queue, the dispatcher, the transfer network, the shared
vector buffer of four single-port SRAMs, the stream ports and the register
port. Ports, handshakes and registers are given in :doc:`interface`.

Data
----

A complex element is 32 bits. Bits 15:0 hold the real part and bits 31:16 the
imaginary part, each an IEEE 754 binary16 number (1 sign bit, 5 exponent bits
with bias 15, 10 fraction bits).

A vector holds VL elements, with VL from 8 to 128 in steps of 8. A vector
occupies N = VL / 8 words in each slice. Element e is held in slice
(e mod 8) div 2, lane e mod 2, word e div 8. Lane 0 holds bits 31:0 of a 64-bit
word and lane 1 bits 63:32. A 256-bit stream beat carries 8 consecutive
elements, so beat k of a vector is word k in every slice, with slice s in beat
bits 64s+63:64s.

Each slice has 32 vector registers of 16 words. Word w of register v is held in
bank (v + w) mod 4 at row 4v + (w div 4). Bank and buffer contents are not
reset.

The vector buffer holds 512 beats. Beat b is held in macro pair b mod 2 at row
b div 2. Pair p consists of macro 2p (beat bits 127:0, slices 0 and 1) and macro
2p+1 (beat bits 255:128, slices 2 and 3). Buffer beat addresses wrap modulo 512.

Lane arithmetic
---------------

The lane computes d = a * b + c on complex elements with three real
multiplications. The result is defined exactly below. Any implementation that
gives the same 32 bits for every input is correct.

Operand decoding
~~~~~~~~~~~~~~~~

Each binary16 part x is read as a sign s, a biased exponent e and a fraction f.

=====================  ==========================================================
field values           meaning
=====================  ==========================================================
e = 0                  zero with sign s (a subnormal input is flushed to zero)
e = 1 to 30            finite, significand m = 1024 + f, value (-1)^s m 2^(e-25)
e = 31, f = 0          infinity with sign s
e = 31, f != 0         NaN
=====================  ==========================================================

A zero is given m = 0 and e = 0 for the steps below.

The operation flags apply before anything else. ``conj_a`` inverts the sign bit
of ai, ``conj_b`` inverts the sign bit of bi, and ``zero_c`` replaces both
parts of c with +0. ``neg`` is applied to the products, as given below.

Special values
~~~~~~~~~~~~~~

Special values are resolved per component, in this order:

1. If any of ar, ai, br, bi or the component's own part of c is a NaN, the
   component is the canonical quiet NaN, 16'h7E00.
2. Otherwise, if any of ar, ai, br, bi is infinite, the component is 16'h7E00.
   The three-multiplier form subtracts products, so an infinite product gives
   no defined sign.
3. Otherwise, if the component's part of c is infinite, the component is that
   infinity.
4. Otherwise the component is computed as below.

Pre-adds
~~~~~~~~

Three pre-adds are formed from finite operands:

======  ===============  ============================
name    value            operands (x, y, operation)
======  ===============  ============================
p1      ar + ai          (ar, ai, add)
p2      bi - br          (bi, br, subtract)
p3      br + bi          (br, bi, add)
======  ===============  ============================

For a pre-add of x and y, let E = max(ex, ey) and D = |ex - ey|. The operand
with the smaller exponent has its significand shifted right by D bits and the
bits shifted out are dropped (a shift of 11 or more gives 0). Where the
exponents are equal neither is shifted. The two aligned significands are then
added or subtracted as signed integers, with the second operand's sign
inverted for a subtraction. The pre-add result is a sign sp, the exponent E
and a 12-bit magnitude mp = |sum|, with value (-1)^sp mp 2^(E-25). A zero sum
has sp = 0. The result is not normalized or rounded.

Products
~~~~~~~~

======  ==============  ===========================
name    value           factors
======  ==============  ===========================
k1      br * p1         br, p1
k2      ar * p2         ar, p2
k3      ai * p3         ai, p3
======  ==============  ===========================

A product of an operand x and a pre-add p is exact: its sign is sx xor sp, its
magnitude mx * mp (23 bits) and its value (-1)^(sx xor sp) mx mp 2^(ex+E-50).
It is zero where mx or mp is zero. With ``neg`` set, the sign of every product
is inverted.

Three-operand sum and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two components are

* real: S = k1 - k3 + cr
* imaginary: S = k1 + k2 + ci

Every term is an integer multiple of 2^-48, so S is an exact integer multiple of
2^-48 below 2^34 in magnitude. S is computed exactly and then rounded once:

* S = 0 gives +0.
* Otherwise S is rounded to 11 significant bits, round to nearest with ties to
  even, with an unbounded exponent. Let R be the rounded magnitude,
  R = M 2^q with 1024 <= M <= 2047.
* If R >= 2^16 the component is infinity with the sign of S.
* If R < 2^-14 the component is zero with the sign of S (flush to zero).
* Otherwise the component has the sign of S, exponent q + 25 and fraction
  M - 1024.

Note that flushing is decided on the rounded value, so a sum just below 2^-14
that rounds up to 2^-14 gives the smallest normal number. The real component can
cancel to far fewer significant bits than its terms carry, so the sum must be
kept at its full width of 84 bits, sign included, up to the normalization.

Reference model
~~~~~~~~~~~~~~~

``model/vdsp_model.py`` computes the lane function as written here, with
integer arithmetic, and the block at operation level. ``model/check_arith.py``
compares it with an independent computation of the same definition in exact
rational arithmetic, on directed and random operands.

Operations
----------

The sequencer sends 64-bit decoded operations. Fields common to every kind:

=========  ========  ==========================================================
bits       field     meaning
=========  ========  ==========================================================
63:61      kind      1 FMA, 2 LOAD, 3 STORE, 4 BUF_IN, 5 BUF_OUT; 0, 6, 7 illegal
60:57      mask      slices that take part, bit s for slice s
56:53      len       VL = 8 (len + 1); N = len + 1 words per slice, or beats
=========  ========  ==========================================================

Fields by kind:

=========  =========  =============================================================
bits       field      used by
=========  =========  =============================================================
4:0        vd         FMA, LOAD: destination register
9:5        va         FMA: source a; STORE: source register vs
14:10      vb         FMA: source b
19:15      vc         FMA: addend register c
20         conj_a     FMA: conjugate a
21         conj_b     FMA: conjugate b
22         neg        FMA: negate the product, d = -(a b) + c
23         zero_c     FMA: use +0 as the addend, vc is not read
24         buf        LOAD: 0 from the ingress stream, 1 from the buffer;
                      STORE: 0 to the egress stream, 1 to the buffer
40:32      addr       first buffer beat of LOAD and STORE with buf = 1, and of
                      BUF_IN and BUF_OUT
=========  =========  =============================================================

Bits that a kind does not use are ignored. An operation of kind 0, 6 or 7, or an
FMA, LOAD or STORE with a mask of zero, is illegal. An illegal operation is
accepted from the queue, has no other effect, sets the sticky ``illegal`` bit in
STATUS and, when that bit was clear, is captured in ERR_OP_LO and ERR_OP_HI.

Operations take effect exactly as if each completed before the next started,
in the order in which they were accepted. The effects are:

=========  ===================================================================
kind       effect
=========  ===================================================================
FMA        For each slice s in mask, word w < N and lane l: vd = va * vb + vc,
           as defined above, with the flags.
LOAD       N ingress beats (buf = 0) or buffer beats addr to addr + N - 1
           (buf = 1). Beat k is written to word k of vd in each slice of mask.
STORE      N beats from word k of vs, k = 0 to N - 1, to the egress stream
           (buf = 0) or to buffer beats addr to addr + N - 1 (buf = 1). A beat
           always holds all four slices' words, and the word of a slice outside
           mask is zero. On the stream the last beat has tlast set.
BUF_IN     N ingress beats into buffer beats addr to addr + N - 1.
BUF_OUT    Buffer beats addr to addr + N - 1 to the egress stream, the last with
           tlast set.
=========  ===================================================================

Slices outside the mask are not read, not written and keep their state. The
ingress tlast is not used for data. A beat whose tlast differs from "last beat
of this operation" sets the sticky ``framing`` bit in STATUS and is otherwise
used normally.

Structure
---------

============  ==================  ==========================================================
level         unit                function
============  ==================  ==========================================================
slice         cfma_lane (2)       complex FMA, six stages L1 to L6, one FMA a cycle
slice         bank_set            four rf_1r1w_128x64 wrappers, port selection, BIST mux
slice         operand_stage       source staging, skew alignment, addend forwarding
slice         writeback           result word and bank write port
slice         slice_ctrl          port registers, decode, control staged along the pipeline
slice         slice_bist          March C- over the four banks
top           op_queue            16 entries of 64 bits, valid/ready
top           dispatch            compute and transfer pipes, scoreboard, bank port schedule,
                                  egress credits, slice clock enables, BIST ownership
top           xfer_net            stages north of each slice, stream and buffer muxing
top           vbuf                four sram_1p_256x128 wrappers
top           axis_in, axis_out   AXI4-Stream ports; axis_out holds the 12-entry egress FIFO
top           csr_regs            register port in csr_clk, crossing to the core
top           top_bist            March C- over the buffer, sequencing of slice BIST
both          clock_gate          wrapper for ICGx1_ASAP7_75t_R
both          sync_2ff            two-flop synchronizer
top           reset_sync          reset synchronizer, asynchronous assertion
============  ==================  ==========================================================

LANES is 2. Each source delivers one 64-bit word a cycle, so a slice completes
two elements a cycle and a 128-element FMA issues in 16 cycles.

Pipeline
--------

Every slice input is registered inside the slice, and every top-side signal to
or from a slice is registered in a stage of xfer_net placed just north of that
slice. Times below count clock edges from edge 0, the edge at which a bank
samples the read address of source a of a word operation.

====  ==================================================================================
edge  event
====  ==================================================================================
-3    dispatcher output register holds the word operation (compute, load or store read)
-2    xfer_net north stage of each slice
-1    slice port registers (iss\_, ld\_, rd\_)
0     bank read of a; bank read of b at edge db; of c at edge dc; LOAD bank write
1     read data captured (a, and b when db = 0); store read data in st\_ output register
2     a and b aligned in the staging registers
3-8   lane stages L1 to L6; the addend register is loaded at edge 4 and used by L3
8     result register (L6)
9     result word written into the bank
====  ==================================================================================

Every FMA has this timing, whatever its skews. With db = 0 the staging holds b
one cycle more, which keeps the lane stages of two FMAs with different skews in
step. A bank read of word w therefore reaches writeback within 9 edges, as the
requirements ask.

A LOAD from the stream writes the bank at edge 0 and a LOAD from the buffer at
edge 2. A STORE reads the bank at edge 0. Its beat is in the st\_ register at
edge 1, in the north stage at edge 2, in the egress merge register at edge 3
and in the egress FIFO or the buffer write register at edge 4. The buffer
samples a STORE's write at edge 5.

Bank mapping and read skews
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In each cycle t of an FMA that started at cycle T, source a reads word t - T,
source b reads word t - T - db and source c reads word t - T - dc, with db in
{0, 1} and dc in {0, 1, 2}. The banks read are therefore
(va + k), (vb + k - db) and (vc + k - dc) mod 4 with k = t - T, and they differ
in every cycle exactly when va, vb - db and vc - dc differ modulo 4. Sources
with the same register number share one read: vb = va requires db = 0, vc = va
requires dc = 0, and vc = vb requires dc = db. With ``zero_c`` set, c is not
read. One choice always fits within an FMA, since db = 1 separates b from a
and three values of dc avoid two banks.

The reads of b and c run up to two cycles past the last read of a, into the
next FMA. When an FMA starts, the dispatcher takes the first choice in the order
(db, dc) = (0,0), (0,1), (0,2), (1,0), (1,1), (1,2) that fits the rules above
and whose reads in its first two cycles use banks that the previous FMA's
remaining b and c reads leave free. Where no choice fits, it waits one cycle and
tries again. The previous FMA's reads end at most two cycles after its last read
of a, so at most two idle cycles are ever inserted, and none where the previous
FMA has db = dc = 0 or the next FMA has a fitting choice.

The read port of the bank that no FMA source reads in a cycle is free. A STORE
uses the free port, and a LOAD uses the bank's write port in a cycle in which no
FMA result is written to that bank. A transfer word that would meet an FMA
access on a port waits one cycle, and FMAs are never delayed by transfers. The
free bank advances with the STORE's bank, so a STORE that runs beside one FMA
waits at most three cycles in all.

Dependences and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~

The distance between a word of a producer FMA and the same word of a later FMA
is the number of cycles between their issue. For every FMA still in flight
whose vd is a source of a new FMA, in a slice of both masks and a word below
both lengths:

* A dependence through a or b needs a distance of 10 or more.
* A dependence through c needs a distance of exactly 6, or 10 or more.

The dispatcher checks these for every word when the FMA starts, and delays the
start until they hold. Distances 7, 8 and 9 are stalled, and so is 9 because
the producer writes the bank on the same edge as the consumer's read at dc = 0,
which returns the old word. At distance 6 the word is taken from the lane's
result, delayed one cycle, into the addend register at edge 4. The forward is
selected per slice and per word, only in slices that are in both masks and for
words below the producer's length. Every other word reads the bank, which the
rules above make current.

An FMA never stalls once started, so the distance is the same for every word.
Transfer operations run one at a time and start only when the previous transfer
has made all its bank and buffer accesses (10 cycles after its last word). A
compute operation and a transfer operation run side by side only when neither
writes a register that the other reads or writes. A transfer that reads or
writes the buffer therefore always sees every earlier buffer write.

Egress credits
~~~~~~~~~~~~~~

axis_out holds a 12-entry FIFO. The dispatcher holds 12 credits, spends one for
each STORE or BUF_OUT beat to the stream that it issues, and gets one back for
each beat that leaves on m_axis. A beat enters the FIFO 7 cycles after its issue
at the latest, so a beat is never lost and the stream runs at one beat a cycle
while m_axis_tready is high. A LOAD or BUF_IN from the stream issues a beat only
when axis_in holds it.

Clocks, resets and gating
-------------------------

===========  ========  ==========================================  ====================
clock        port      func                                        shift
===========  ========  ==========================================  ====================
core         clk       1017.25 ps (983.04 MHz)                     10 ns
register     csr_clk   10 ns, asynchronous to clk                  10 ns
===========  ========  ==========================================  ====================

The two clocks are unrelated. The register port crosses to the core by a
four-phase handshake of synchronized levels, and its address and data are held
stable while the request is up.

rst_n resets the core domain and csr_rst_n the register port domain. Both are
asserted asynchronously and released through a two-stage reset_sync in the top.
Every other flip-flop has a synchronous reset or none. The core reset reaches
each slice through two registered stages (dispatch, then the north stage) and
the slice's own rst_n port register, which is clocked ahead of the slice's root
clock gate. The gate's enable is clk_en or reset, so a reset reaches every slice
flop whatever the gating.

op_ready, s_axis_tready and m_axis_tvalid are forced low while the core
reset synchronizer output is low, and csr_ack while the csr_clk reset
synchronizer output, or a csr_clk copy of the core reset, is low. Both copies
fall with their reset input, so no transfer is accepted on any edge while the
logic behind its port is in reset.

==========  =================================================================================
reset       effect
==========  =================================================================================
rst_n       Clears the queue, both pipes, the egress FIFO, the ingress skid buffer, the
            scoreboard, the credits, STATUS, ERR_OP, OP_COUNT, BIST state and results, and sets
            CTRL to its reset value. Slice clocks run (clk_en = 1) from the reset until the
            dispatcher has drained them. Vector registers and the buffer keep their contents,
            except for the words that an interrupted operation was writing, which are
            undefined. A register-port request that is waiting on the core is answered after
            the reset ends. A request that the core had answered when the reset came is not
            performed again.
csr_rst_n   Clears the register port's request and acknowledge state, and csr_ack and
            csr_rdata. A request that the core has taken is completed in the core, and its
            answer is dropped. The core state is unchanged.
==========  =================================================================================

Each reset must be held for at least 32 cycles of clk and 4 cycles of csr_clk,
whichever is longer (at least 40 ns with the functional clocks). This covers
the synchronizer (2 cycles), the two stages to the slice and its port register
(3 cycles), the root gate's enable (1 cycle), one reset edge inside the slice,
and the two-stage synchronizers of the register-port handshake in both clocks.
A port accepts its first transfer in the first cycle after the reset
synchronizer has released.

Each slice's root gate covers every slice flop but its rst_n and clk_en port
registers. With gating enabled (CTRL.auto_gate, the reset value), the dispatcher
raises a slice's clk_en at least 2 cycles before the first word operation for
that slice leaves the dispatcher, and lowers it 16 cycles after the last one, by
which time the slice's pipeline has drained. With gating disabled every clk_en
is 1.

The modes are func and shift. In shift, scan_en is 1 by case analysis, both
clocks run at 100 MHz, and every clock gate is open through its SE pin.

Memory BIST
-----------

A write of 1 to BIST_CTRL.start while BIST is not running sets a request. The
dispatcher stops taking operations from the queue, drains both pipes, raises
every clk_en, and hands every bank and buffer port to the BIST engines, which
run March C- on all 20 SRAMs at speed. When every engine is done, BIST_STATUS
shows done and the pass or fail of each memory, and the dispatcher resumes the
queue. While BIST runs, BIST_STATUS.running is 1, operations are accepted into
the queue until it is full but not started, and another start is ignored. BIST
leaves the banks and the buffer with undefined contents. The register port is
served normally during BIST.
