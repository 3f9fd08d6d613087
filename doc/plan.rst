Bowness-VDSP specification
==========================

Bowness-VDSP is a cluster of eight complex FP16 multiply-accumulate lanes for a
5G baseband processor. It runs at 983.04 MHz (period 1017.25 ps) in ASAP7, or
at 1105.92 MHz (904.22 ps) in the faster grade (Speed grades), and is closed at
the SS corner, 0.63 V, 100 C. A sequencer outside the block sends
decoded 64-bit vector operations. Sample data arrives and leaves on 256-bit
AXI4-Stream ports, and a register port at 100 MHz sets the gating policy, reads
status and runs memory BIST.

The block is built as four copies of one hardened slice, ``vdsp_slice``
(instances ``u_slice0`` to ``u_slice3``, west to east), and a top level,
``vdsp_top``. Each slice holds two FMA lanes and four 1R1W bank SRAMs. The top
holds the operation queue, the dispatcher, the transfer network, the shared
vector buffer of four single-port SRAMs, the stream ports and the register
port. Ports, handshakes and registers are given in ``doc/interface.rst``.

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

For a pre-add of x and y, let E = max(ex, ey) and D = abs(ex - ey). The operand
with the smaller exponent has its significand shifted right by D bits and the
bits shifted out are dropped (a shift of 11 or more gives 0). Where the
exponents are equal neither is shifted. The two aligned significands are then
added or subtracted as signed integers, with the second operand's sign
inverted for a subtraction. The pre-add result is a sign sp, the exponent E
and a 12-bit magnitude mp = abs(sum), with value (-1)^sp mp 2^(E-25). A zero sum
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
60:57      mask      slices that take part, bit s for slice s; BUF_IN and
                     BUF_OUT move whole beats and ignore it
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
and whose reads in its first two cycles use banks that the remaining b and c
reads of earlier FMAs leave free. With FMAs of one word, the reads of the FMA
before the previous one can still be outstanding. Where no choice fits, it waits one cycle and
tries again. The previous FMA's reads end at most two cycles after its last read
of a, so at most two idle cycles are ever inserted, and none where the previous
FMA has two or more words and db = dc = 0 or the next FMA has a fitting choice.

The read port of the bank that no FMA source reads in a cycle is free. A STORE
uses the free port, and a LOAD uses the bank's write port in a cycle in which no
FMA result is written to that bank. A transfer word that would meet an FMA
access on a port waits one cycle, and an FMA's bank accesses never wait for a
transfer word. Operations start in the order accepted, so an FMA queued behind
a transfer waits until that transfer starts. The free bank advances with the
STORE's bank, so the first beat of a STORE that follows one FMA leaves at most
four cycles later than that of a STORE alone: one cycle behind the FMA's start
and at most three waits for the read port.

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
core         clk       1017.25 ps (983.04 MHz), faster grade       10 ns
                       904.22 ps (1105.92 MHz)
register     csr_clk   10 ns, asynchronous to clk                  10 ns
===========  ========  ==========================================  ====================

The two clocks are unrelated. The register port crosses to the core by a
four-phase handshake of synchronized levels. The port registers the request's
direction, word address and data with the request, in csr_clk, and the core
takes that copy when the synchronized request rises.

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
            csr_rdata. A request that the core has taken is completed in the core as it was
            raised, and its answer is dropped. The core state is unchanged.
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

The reset cases are covered by these runs of the top's bench (``tb/vdsp_tb.sv``)
and the slice's bench (``tb/vdsp_slice_tb.sv``), and by the project's four-state
check.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - run
   * - each reset alone and both, in mid-traffic
     - top ``resets``: an FMA, a LOAD at 30% ingress, a STORE and a BUF_OUT at
       50% egress and a register read in flight when the reset comes. Slice
       ``resets``: rst_n in mid-traffic with clk_en high and with clk_en low.
   * - an access in the first cycle after each reset ends
     - top ``resets``: an operation and an ingress beat held through the reset
       are taken on the third clk edge after the release, and never earlier.
       csr_ack comes at its idle latency after the port's synchronizer
       releases, and the first egress beat at the STORE's idle latency.
       Slice ``resets``: an operation in the first cycle after rst_n rises.
   * - both resets at their minimum length, alone and together
     - top ``resets``: every pulse lasts exactly 40 ns (32 cycles of clk and 4
       of csr_clk), checked on each pulse, over 100 pulses of each kind.
       ``make xprop``: RTL and netlist from all-X through both minimum pulses.
   * - from a random start state
     - sign-off's netlist simulation: every run of both benches on the
       synthesized and the final netlists from three random starts and from
       all ones. The top's ``resets`` run begins with a minimum pulse.
   * - in each cycle of a transfer between the clocks
     - top ``resets``: a reset in each of the 100 clk and 10 csr_clk cycles of a
       register access, for each reset alone and both.

Memory BIST
-----------

A write of 1 to BIST_CTRL.start while BIST is not running sets a request. The
dispatcher stops taking operations from the queue, drains both pipes, raises
every clk_en, and hands every bank and buffer port to the BIST engines, which
run March C- on all 20 SRAMs at speed. When every engine is done, BIST_STATUS
shows done and the pass or fail of each memory, and the dispatcher resumes the
queue. While BIST runs, BIST_STATUS.running is 1, operations are accepted into
the queue until it is full but not started, and another start is ignored.
The register port is served normally during BIST.

Each engine makes every access of March C-, ten a word. The bank engines need
about 780 cycles and the buffer engine, on single-port macros, at least 2,560,
so BIST_STATUS.done is never set earlier than 2,560 core cycles after the
start has reached the core. March C- ends by writing zeros and reading them
back, so BIST leaves every bank word and every buffer beat zero.

The top takes each slice's result when that slice reports done. A slice that
has not reported 16,384 cycles after the engines start is failed on every
bank, so that BIST ends and software sees the fault instead of waiting for
ever (doc/interface.rst gives the exact outcome).

Sizes
-----

The cell counts below come from the first synthesis of the full RTL at the SS
corner (``make synth-slice synth-top``, reports ``1_synth.cells.rpt``).

==================  ==========  ===================================================
unit                cells       note
==================  ==========  ===================================================
cfma_lane           5,826       each of two, 630 flops, 99% of them behind gates
operand_stage       1,756
bank_set            445         with four rf_1r1w_128x64 wrappers of about 107 each
slice_ctrl          430
slice_bist          306
vdsp_slice          15,301      2,293 flops, 3,197 um2 with 1,124 um2 of banks
vdsp_top (own)      16,188      7,374 flops; axis_out 4,724, op_queue 1,604, vbuf
                                2,133, dispatch 1,204, axis_in 1,059
==================  ==========  ===================================================

The slice was planned at about 22,000 cells. One lane takes about 5,800 cells,
so LANES = 1 would give about 9,500 and LANES = 3 about 21,100. LANES is 2
nevertheless. Each source delivers one 64-bit word, two elements, a cycle, so a
third lane would have no operands and its cells would serve no function, and a
single lane would halve the throughput below the specification's 16 cycles for
a 128-element FMA. The block is therefore about 77,000 cells in all, against the
estimate of 103,000.

Slice port budgets
------------------

Every slice port but clk and the scan ports is registered on both sides of the
boundary: in the north stage of the top and in the slice's port registers, or
in the slice's st\_ and bist\_ output registers and the north stage. The north
stage sits in a band directly above the slice's north edge, where every slice
pin lies, so a wire between the two registers is at most about 20 um long. The
slice's input and output budgets are therefore half the period each way,
500 ps outside the slice counted from the mean clock arrival, with a minimum of
0. In shift mode they are 4 ns each way, 40% of the 10 ns period, as at the top.

Slice floorplan
---------------

The slice is a rectangle with its four banks along the south edge and every
signal pin on the north edge. Its outline follows from the synthesized cell
area, so it is derived anew by the floorplan step on each netlist. The figures
below are those of the current netlist (15,301 cells, 2,293 registers).

Outline
~~~~~~~

Placement starts at 53% utilization. The scan netlist and the banks take 53%
of the core, where the scan netlist is the synthesized cell area with each
register swapped for the SDFH cell of the same drive (0.0729 um2 more for the
x1 size). Repair, the clock tree and hold buffers come on top of that start.

=========================================  ================
quantity                                   value
=========================================  ================
standard cells after synthesis             2,097 um2
scan swap, 2,293 registers                 171 um2
banks, 4 x 8.36 x 33.6 um                  1,124 um2
core area, (cells + scan + banks) / 0.53   6,400 um2
aspect (width / height)                    1.21
core                                       88.02 x 72.90 um (6,417 um2)
die                                        92.34 x 77.22 um (7,130 um2)
starting utilization                       52.86%
=========================================  ================

The aspect is that of the architecture's estimate of 98 x 81 um. The width is
rounded up to whole sites (0.054 um) and the height to whole rows (0.27 um),
which can only lower the start. The target check (make check-targets) fails
where the scan netlist and banks fill less of the core than 53% less that
rounding, one site column and one row, or more than 53%. It reports the final
utilization of the routed slice beside it. The die is 2.16 um larger than the core on each side. That margin keeps the
rails off the die edge, and it is a whole number of sites, rows and M3, M4 and
M5 tracks, so the banks' M4 pins stay on their tracks.

Banks and channels
~~~~~~~~~~~~~~~~~~

The banks sit on the south edge of the core in two facing pairs. Bank 0 is flush
with the west edge and bank 3 with the east edge, so that no row lies behind
them. Banks 0 and 2 are mirrored (MY) to bring their pins, which lie on the
left edge of the macro, to face banks 1 and 3 (R0) across a staging channel.
Each bank has a halo of 2 um in which rows are cut. In the table W is the core
width and x counts from the core's west edge.

=================  ===============  ===========  ============================
bank               x (um)           orientation  pins face
=================  ===============  ===========  ============================
0                  0                MY           east, into the west channel
1                  28.36            R0           west, into the west channel
2                  W - 36.72        MY           east, into the east channel
3                  W - 8.36         R0           west, into the east channel
=================  ===============  ===========  ============================

A row shorter than 14 um beside a macro gets no tap, so no row segment may be
shorter than that. The staging channels are 20 um wide, which leaves rows of
16 um inside the halos. The gap between banks 1 and 2 is W - 2 (2 x 8.36 + 20),
14.58 um at the current width. Its rows would be 10.58 um inside the halos, so
the tap step drops them rather than leave slivers, and that gap holds no cells
below the top of the banks. The lanes are placed above the banks without guidance (lane 0 lies
mostly over the west pair and lane 1 over the east pair).

Pins
~~~~

The signal pins are on the north edge, on the vertical layers M3 and M5, at
least 0.144 um apart. clk is placed on M5 at the centre of the edge, between two
pairs of M5 straps. The west half holds the operation inputs and the east half
the results, BIST and the remaining ports, each group in a span of its half in
proportion to its pin count.

==========  =========================================  ======
side        groups, west to east                       pins
==========  =========================================  ======
west        iss\_, ld\_, rd\_                          117
centre      clk                                        1
east        st\_, bist\_, rst_n, clk_en, scan ports    98
==========  =========================================  ======

Power grid
~~~~~~~~~~

=========  =======================  ========  ==========================================
layer      use                      width     pitch
=========  =======================  ========  ==========================================
M1, M2     rails on every row       0.018 um  0.27 um
M5         vertical straps          0.12 um   2.7 um (VDD and VSS 0.192 um apart)
M6         horizontal straps, pins  0.288 um  5.4 um (VDD and VSS 0.384 um apart)
=========  =======================  ========  ==========================================

The supply pins are the M6 straps, which the top joins from M7. The M6 pairs are
centred on the core, so that both the north and the south rows have a pair near
them. The banks' supply pins are M4 stripes, which are joined by M4-M5 vias
where the M5 straps cross them, three pairs of straps over each bank.

The M5 pitch is set by the drop budget of 0.4%. A static analysis of the placed
slice at TT with an activity of 0.2 on every net (28 mW) gave the worst drops
below. The remaining hot spots lie at the root clock gate and the lanes' clock
gates, which drive every clock pin of their branch until the clock tree is
built, so the final figure is the one of the routed slice.

===================  ==========  ========================================
M5 and M6 pitch      worst drop  worst drop away from the root clock gate
===================  ==========  ========================================
5.4 um, 5.4 um       1.4%        0.89% (bank 1)
2.7 um, 5.4 um       0.67%       0.29% (a lane's clock gate)
2.7 um, 2.7 um       0.66%       0.25%
===================  ==========  ========================================

Taps stand 25 um apart along every well, alternating between neighbouring rows,
and each row ends in a tap cell. No cell is then more than about 13 um from a
tap, well inside the 30 um that the rule allows.

Clock tree budget
~~~~~~~~~~~~~~~~~

The clock enters at the centre of the north edge. Two port registers (rst_n and
clk_en) are clocked ahead of the root clock gate, and the other registers and
the banks' clock pins lie behind it and the unit clock gates below it. With
2,293 registers and the banks' eight clock pins, a tree of buffers on M5 is
expected to reach the sinks with an insertion delay of 150 to 200 ps at SS and a
skew of at most 30 ps, 3% of the period. The port budgets of the slice (500 ps
outside in each direction in func) count from the mean clock arrival, so the
insertion delay does not eat into them. The banks need about 50 ps of hold on
their inputs at every corner, for which the staging channels leave room.

Top floorplan
-------------

The top is a rectangle of about 2.5 to 1. The four slices stand in one row along
its south edge, and the region north of them holds the four buffer macros and
the top's own logic. Every size below follows from the slice abstract and the
buffer macro, so the floorplan step derives it anew from the views it is given.
The figures are those of the current slice view (92.34 x 77.22 um) and
netlist (18,803 cells, 7,651 registers).

Outline
~~~~~~~

The height is the slice, a band for the north stages and the clock trunk, and
a buffer macro, rounded up to whole rows. The width is the slice row with its
channels and two side margins, where the margins are chosen to bring the
outline nearest to 2.5 to 1. Macro origins step by 0.432 um, a common multiple
of the site width (0.054 um) and of the M3 and M5 pitches (0.036 and 0.048 um),
so the slices' north-edge pins lie on the top's own tracks.

=============================================  ==================
quantity                                       value
=============================================  ==================
slice (abstract)                               92.34 x 77.22 um
buffer macro, fakeram_256x128                  16.72 x 84.0 um
north-stage band                               6.0 um
height, 77.22 + 6.0 + 84.0 in 0.27 um rows     167.4 um
channel, slice pitch 102.384 um less a slice   10.044 um
slice row, 4 slices and 3 channels             399.492 um
side margin, (2.5 x 167.4 - 399.492) / 2       9.504 um
outline                                        418.5 x 167.4 um (70,057 um2)
aspect                                         2.500
=============================================  ==================

The core is the whole die. The channel is the least that reaches 10 um with a
slice pitch on the 0.432 um step, and the margin is rounded down to that step.

Standard cells live only in the north region (90.18 um tall). It offers
32,122 um2 once the buffer macros are taken out. The synthesized cells take
3,268 um2, the scan swap adds 557 um2, and repair brings the placed cells to
4,663 um2, which is 14.5% of the region. The top is therefore sized by its
macros and its pins, not by its logic, and no utilization target applies.

Slices and channels
~~~~~~~~~~~~~~~~~~~

The slices are placed in R0 at y = 0, u_slice0 to u_slice3 from west to east,
at x = 9.504 + 102.384 s um for slice s. Their supply pins are the M6 straps of
the abstract. No row lies beside a slice, because the rows below the top of the
slices are removed, and the channels and side margins also carry hard placement
blockages. A row piece of 10 um there would get no tap.

Buffer macros
~~~~~~~~~~~~~

The buffer macros are flush with the north edge (y = 83.376 um, a multiple of the
M4 pitch so that their M4 pins lie on track) and centred on the die in two
facing pairs. Macros 0 and 2 hold beat bits 127:0 and form the west pair, over
slices 0 and 1. Macros 1 and 3 hold bits 255:128 and form the east pair. In
each pair the west macro is mirrored (MY) so that its pins, on the left edge of
the macro in R0, face those of its partner across a 20 um channel for the vbuf
logic, its hold buffers and the pin escapes. The two pairs stand back to back
1.1 um apart, with no row between them.

======  =============  ===========  ======================================
macro   x (um)         orientation  pins face
======  =============  ===========  ======================================
0       155.088        MY           east, into the west pair's channel
2       191.808        R0           west, into the west pair's channel
1       209.628        MY           east, into the east pair's channel
3       246.348        R0           west, into the east pair's channel
======  =============  ===========  ======================================

Rows are cut 1.08 um beside and 0.54 um below each macro. The band between the
slices and the buffer macros is 6.16 um (21 rows). It holds the north stage of
each slice, whose flops are kept above their slice by an inclusive region
found from the flops that drive or take the slice's ports, and it leaves room
for the clock trunk.

Pins
~~~~

The signal pins are on M4 on the west and east edges and on M5 on the north
edge, spread evenly along their span and snapped to the layer's tracks.

=======  =========================================================  ====  =========
edge     pins, in order                                             pins  pitch
=======  =========================================================  ====  =========
west     clk (north end), rst_n, op\_, csr_clk, csr_rst_n, csr\_    149   0.59 um
north    s_axis\_ from x = 11.5 to 207.2 um, tdata[0] westmost      259   0.76 um
north    m_axis\_ from x = 211.3 to 407.0 um, tdata[255] eastmost   259   0.76 um
east     scan_en, then scan_in[k] and scan_out[k] for each k        161   0.54 um
=======  =========================================================  ====  =========

The west and east pins span the north region (y = 79.21 to 166.38 um), where
the queue, dispatcher and register port sit in the northwest.

The registers that each stream input reaches first, and those that drive each
stream output, are kept in the 12 um of rows under the north edge, 16 bits to
an inclusive region within 2 um of their pins. Where a buffer macro stands
under the pins, the region takes the free rows beside it. The valid and ready
registers and the clock gates that they enable sit beside their own pins. A
port path has only what its budget leaves of the cycle (for s_axis\_ 457 ps
less setup and uncertainty, 406 ps in the faster grade), so the distance from pin to register is kept
short, and the long wire falls on the next path, which has the whole cycle.

Scan
~~~~

All top registers but those of the two reset synchronizers are swapped to SDFH
scan flops after the floorplan. After global placement they are stitched by
location into 32 chains on scan_in[31:0] and scan_out[31:0], one clock domain
each. The 53 csr_clk flops form chain 31, and the 7,592 clk flops chains 0 to 30
(244 or 245 each). No chain ends on the first stage of a synchronizer. Each
chain's output passes an AND with scan_en. The slices' chains are joined
straight to scan_in[79:32] and scan_out[79:32], 12 a slice from west to east.

Power grid
~~~~~~~~~~

=========  ================================  ========  =========================================
layer      use                               width     pitch
=========  ================================  ========  =========================================
M1, M2     rails on every row                0.018 um  0.27 um
M5         vertical straps                   0.12 um   2.7 um (VDD and VSS 0.192 um apart)
M6         horizontal straps                 0.288 um  5.4 um (VDD and VSS 0.384 um apart)
M7         vertical straps, over all         0.544 um  5.4 um (VDD and VSS 2.7 um apart)
M8         4 straps under each bump row      1.6 um    4 um within a group, 50 um between groups
M9         4 straps over each bump column    1.6 um    4 um within a group, 50 um between groups
=========  ================================  ========  =========================================

M5 and M6 cover the rows and reach the buffer macros' M4 supply stripes with
M4-M5 vias. M7 runs over the whole block and joins the slices' M6 pins. The M6
to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias one of 0.114 um,
because the default arrays break the cut spacing rules. M9 carries the supply
pins.

The bumps stand on a 50 um grid of 9 columns (x = 9.25 + 50 i um) and 4 rows
(y = 8.70 + 50 j um), centred on the die, and their 16 um pads lie inside it.
VDD and VSS alternate in a checkerboard, VDD where i + j is even. The straps of
a group alternate VDD, VSS, VDD, VSS and span 13.6 um, so both nets pass under
every pad. Each bump feeds its net at five points 3 um apart along each of the
two straps of its net inside the pad, which gives 180 feed points a net
(build/vdsp_top/power_sources.toml, written by flow/top/feed_points.tcl).

The M5 and M7 pitches are set by the top's drop share of 2.0%. A static
analysis of the placed top at TT, with an activity of 0.2 on every net (30 mW
in the top's cells) and 28 mW drawn by each slice, gave:

=================  ==========  ==========
M5 and M7 pitch    VDD drop    VSS drop
=================  ==========  ==========
5.4 um, 10.8 um    3.10%       2.52%
5.4 um, 5.4 um     2.14%       2.33%
2.7 um, 5.4 um     1.79%       1.70%
=================  ==========  ==========

The worst points are the slices' supply nodes and the egress FIFO's clock gates,
which drive all their registers until the clock tree is built. Wider M8 and M9
straps (2.0 um) gained only 0.15%.

Taps stand 25 um apart along every well, and each row ends in a tap cell.

Clock tree budget
~~~~~~~~~~~~~~~~~

clk enters at the north end of the west edge. The trunk runs south along the
west margin to the north-stage band and then east along the band, with a tap
down to the clk pin at the centre of each slice's north edge. Its longest run,
to u_slice3, is about 460 um. The slice's own tree adds 150 to 200 ps behind its
pin, so the taps to the slices must arrive about that much ahead of the top's
own registers to keep the north stages and the slice port registers in step.
The buffer macros' clock pins lie at the north end of their pin edges, and they go on
the register tree rather than a macro tree of their own. The port budgets count
from the mean clock arrival of the top's registers, so the insertion delay does
not eat into them, but skew at a port register does. The tree stage therefore
pads a group of input registers that comes early, moves one that comes late to
a nearby leaf on time, and delays a clock gate whose enable from an input is
short of time. Sign-off holds every port register within 5% of the period
(50.9 ps, 45.2 ps in the faster grade) of the mean.

Spare cells
-----------

Both levels carry spare cells, so that a released layout can take a logic
change in the metal and via layers alone. The cells stand in clusters, each of
the eleven spares below with a tie cell of its own. Two-input NAND and NOR
gates and inverters make any small function and come twice, since most changes
are an AND or OR of two or three terms with an inversion. AOI21 and OAI21 give
an AND-OR or OR-AND in one stage, XOR2 a compare or parity bit, the buffer a
longer net, and the scan flop a new state bit. The sizes are x1 and x2, which
drive a control net of a few loads across a cluster's reach. The flop is the
smallest scan flop, the size to which repair takes a flop without loads. The
smaller gate sizes are barred at every level.

=========  =====================  =====  ========================================
kind       cell                   count  area, um2
=========  =====================  =====  ========================================
inv        INVx2_ASAP7_75t_R      2      0.058 each
buf        BUFx2_ASAP7_75t_R      1      0.073
nand       NAND2x1_ASAP7_75t_R    2      0.087 each
nor        NOR2x1_ASAP7_75t_R     2      0.087 each
aoi        AOI21x1_ASAP7_75t_R    1      0.117
oai        OAI21x1_ASAP7_75t_R    1      0.117
xor        XOR2x2_ASAP7_75t_R     1      0.160
dff        SDFHx1_ASAP7_75t_R     1      0.365
tie        TIELOx1_ASAP7_75t_R    11     0.044 each
=========  =====================  =====  ========================================

A cluster takes 1.78 um2 with its ties. The count at each level is about 1% of
its placed cells at release 1.1, rounded to whole clusters:

==========  ============  ==========  ========  ======================  ==========
level       placed cells  1%          clusters  spares and ties         area, um2
==========  ============  ==========  ========  ======================  ==========
vdsp_slice  17,416        174         16        176 and 176             28.5
vdsp_top    32,683        327         30        330 and 330             53.4
==========  ============  ==========  ========  ======================  ==========

Every spare input, the flop's clock, data, scan data and scan enable among them,
is tied low by the spare's own tie cell, and every output is left open. A tie
per spare keeps each tie net to one cell, so that a spare taken into use frees
its own tie net and leaves the others as they are. The spare flop stays off the
clock tree and out of the scan chains. On a leaf it would load the tree and
take clock power for nothing, while tied low it draws only leakage. A change
that uses it connects its clock to the nearest leaf net and its scan pins as the
change states. The scan check, the scan simulation, the gating share and the
clock tree check leave the spare flops out as non-functional and print their
count. Gates and ties are dont_touch, so that repair neither sizes nor removes
them. The flops are not, since the tree builder stops on a dont_touch flop.

Names begin with ``spare_``: ``spare_NN_KINDi`` is spare i of its kind in
cluster NN, its tie is ``spare_NN_KINDi_tie`` and the tie net
``spare_NN_KINDi_lo``. They are placed after global placement
(``flow/common/spares.tcl``) and legalized with the other cells.

Placement
~~~~~~~~~

Clusters stand on a regular grid, and one more beside each block of logic that
a change is most likely to touch. A grid point on a macro, a blockage (the
channels between slices), a region (the stream port bands and north stages) or
a spot without rows moves to the nearest free place within half a pitch, or is
dropped. The targeted clusters stand at the median place of their logic's
cells, found by name or by tracing from the bank pins, and never on a typed
coordinate.

==========  ==================================  =====================================  =====================================
level       grid                                cell of the grid                       targeted clusters
==========  ==================================  =====================================  =====================================
vdsp_slice  4 by 3 over the core (88.0 by       22.0 by 24.3 um, half-diagonal         operand staging, writeback control
            72.9 um), 12 points                 16.4 um                                (the drivers of the banks' write
                                                                                       pins), slice control, BIST
vdsp_top    12 by 2 over the cell area between  34.9 by 39.1 um, half-diagonal         register port read path, register
            the slices and the port bands       26.2 um                                port, dispatcher, BIST controller,
            (418.5 by 78.2 um), 24 points                                              ingress control, egress control
==========  ==================================  =====================================  =====================================

Every placed cell has a spare of each kind within the distance that ``make
spare-check`` measures and limits, given in ``doc/integration.rst``.

The slice keeps its locked outline. Its starting utilization is 52.86% without
the spares and 53.30% with them (28.5 um2 in a core of 6,416.7 um2), inside the
specification's 53% with half a point either way (``make check-targets``).

Speed grades
------------

The block comes in two grades of one RTL and one floorplan: the base grade at
983.04 MHz (1017.25 ps) and a faster grade at 1105.92 MHz (904.22 ps), for
processors that run the clusters at nine times the 122.88 MHz carrier sample
rate. The faster grade is a drop-in for the base grade's views: the same
modules (``vdsp_slice``, ``vdsp_top``), outline, pins and power pins, with
timing, power and parasitic views of its own.

================================  ==================  ==================  ==========================================
item                              base grade          faster grade        reason
================================  ==================  ==================  ==========================================
clk in func                       1017.25 ps          904.22 ps           1105.92 MHz
clk in shift, csr_clk             10 ns               10 ns               the tester and the register port are
                                                                          unchanged
op\_ input / output delay         410 / 510 ps        364 / 453 ps        the sequencer runs on the same clock, so
                                                                          its budgets keep their share (8/9)
s_axis\_ input, m_axis\_ output   560 / 510 ps        498 / 453 ps        the fabric runs on the same clock (8/9)
register port, scan shift ports   5 ns, 4 ns          5 ns, 4 ns          on csr_clk and the shift clock
slice port budgets                500 ps each way     452 ps each way     half the period
SRAM power, access every cycle    2 mW a bank,        2.25 mW, 4.5 mW     energy per access is fixed, so power
                                  4 mW a buffer                           scales with the access rate; a tenth
                                  macro                                   when disabled
static IR drop                    top 2.0%, slice     the same shares     3% together at 1.25 times the grade's
                                  0.4%                                    own full-load power
================================  ==================  ==================  ==========================================

Every other target is the same in both grades: 5% OCV, 30 ps setup and 8 ps
hold uncertainty, setup at SS and hold at SS and FF in func and shift, at most
600 ps insertion and 100 ps skew flat, chains of at most 300 flops, the power
ratios, 90% of flops gated, at most 25% SLVT cells at each level, the cell
ceilings, top layers M6 and M7, bench_vfma_cycles at most 16, the outline goals,
channels of at most 12 um and every port path at least +20 ps in flat timing.

The grades' periods and port budgets stand in one table,
``constraints/grades.tcl``, which the func SDCs of both levels read. The grade
is named by ``GRADE``, set by the sign-off configurations' mode variables or by
make; shift SDCs are the same for both grades. ``make`` builds the base grade,
``make GRADE=1106`` the faster one in ``build/vdsp_slice_1106`` and
``build/vdsp_top_1106``. The faster grade's sign-off configurations are
``signoff/vdsp_slice_1106.toml`` and ``signoff/vdsp_top_1106.toml``, with limits
files that differ from the locked ones only in the items above.

Start
~~~~~

The faster grade starts from the base grade's synthesized netlists and scanned
floorplans, which make copies into its folders: the same cells, outline, rows,
macro places, pins and supply pins, so the slice's starting utilization is the
base grade's (52.86%, 53.30% with the spares, which the faster grade's global
placement stage adds on the same grid). Speed comes after that start, from
threshold-voltage swaps, sizing and buffering in the flow's repair, which cost
no starting area since the kit's RVT, LVT and SLVT cells share footprints. The
flow reads only RVT and LVT cells in both grades; SLVT cells would be given only
to paths that miss with LVT, within 25% of each level's cells.

The faster grade's outline is therefore never derived again. A netlist of its
own would step it: the slice's cells, scan swap and banks take 3,391.8 um2, and
at 53% the core steps one site (0.054 um) wider beyond 3,393.9 um2, so a netlist
2.2 um2 larger (six more SDFHx1) would widen the slice, move its east pins and
the abstract's size, widen the slices' pitch at the top from 102.384 to
102.816 um and move three of the four slices by up to 0.864 um, with the bumps
and feed points. ``make grade-check`` compares both grades' synthesized
netlists byte for byte, the slice's abstracts line for line, and each level's
die, rows, pins, fixed instances and supply nets, and fails on a slice one site
wider. Both grades share one RTL, so a change to it re-synthesizes the base
grade, whose floorplan both grades take: it is a new release of both grades,
reviewed again.

The base grade's layouts timed at 904.22 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make GRADE=1106 path-classes`` on the base grade's routed slice and top
(flat, SS, func, the faster grade's SDC with its port budgets, parasitics
extracted afresh) lists the worst path to every endpoint under 50 ps and sorts
them by class (``checks/path_classes.py``). Worst slack -82.2 ps, 1,146
endpoints failing, of 2,476 listed:

============================  =======  ========  ======  ==========================================
class                         failing  worst ps  listed  lever, expected gain
============================  =======  ========  ======  ==========================================
bank outputs                  0        -         0       none needed: the staging registers take the
                                                         bank data with over 50 ps to spare
lane arithmetic (operands to  272      -69.4     560     RVT to LVT swaps and sizing on the
L1, L1 to L2, L2 to L3)                                  multiplier cones; 71% of the slice's cells
                                                         are RVT, and an LVT stage takes 0.81 of
                                                         an RVT one at SS (SLVT 0.68), so some
                                                         100 ps on an 850 ps path
addend loop (L3 to L6, the    672      -71.9     1136    the same swaps on alignment, the
forwarding back to the                                   three-operand add, leading-zero count and
operand stage)                                           rounding; about 100 ps
transfer network              13       -82.2     33      LVT and sizing on the north stages and
                                                         ingress and egress registers; the longest
                                                         wires are on M4 and M5 already
port paths                    182      -76.0     675     the time left inside the block shrinks by
                                                         51 to 67 ps (op\_ inputs 607 to 540 ps,
                                                         s_axis\_ inputs 457 to 406 ps, outputs
                                                         507 to 451 ps); LVT port buffers and
                                                         first stages, and the tree stage's
                                                         padding of early input registers
clock-gate enables            4        -51.2     9       LVT on the enable cones; the gates sit
                                                         ahead of their registers on the tree, so
                                                         their enables have the least time
BIST                          17       -70.2     48      the top BIST's mode register fans out to
                                                         the buffer macros' pins: buffering and
                                                         cloning in repair
queue, dispatch and control   6        -30.2     15      sizing; about 40 ps is enough
============================  =======  ========  ======  ==========================================

Paths bounded by one period (the resets, the scan ports in func and the
crossings between clk and csr_clk) lose the whole 113 ps, and are timed with
the rest at sign-off. Every stream and operation port path keeps at least
+20 ps in flat timing in both grades, which ``make flat-timing`` checks.

The faster grade draws about an eighth more current, and on the base grade's
grid its top dropped 2.02% at a slice's VSS node (u_slice0, 55.7 / 38.3 um)
against its 2.0% share. Its M7 straps over the slices are therefore twice as
dense (2.7 um a net, 0.544 um wide, in the slices' macro grid), on the same M9
supply pins and bumps; the rest of the grid is the base grade's. The top's
placement stage builds that grid again in the faster grade
(``flow/top/grid.tcl``, ``flow/top/4_1_gpl.tcl``).

Hold does not depend on the period, so the base grade's hold figures stand
until the faster cells shorten the short paths; the route stage's hold buffers
stay off setup-critical paths as in the base grade. The levers above are all in
the flow's repair, so the first closing run is the base grade's flow with the
faster grade's SDC; useful skew, placement and then an RTL change (inside the
latencies of 6 and 9 cycles) come only for what that leaves.

The stage ratios are the kit's SS Liberty tables of INVx1 and NAND2x1 at the
middle of their slew and load ranges.

Project checks
--------------

The sign-off command judges most targets. The checks below cover the rest and
run from make (``checks/checks.mk``, ``tests/checks.mk``). Each prints its
figures and fails on a miss, and each has a target that plants a fault and
must fail.

Flat timing
~~~~~~~~~~~

The block is timed flat in OpenSTA. The top netlist and the slice netlist are
read together, so that each of the four slice instances is bound to the
slice's gates. The parasitics of each level are extracted from its final
database with the kit's rules, and the slice's SPEF is read once under each
instance path. Each mode and corner runs in a session of its own: SS for setup
and hold, FF for hold. The check fails on any negative slack and on any
register that no clock edge reaches. In shift, scan_en holds every clock gate
open, and OpenSTA then drops the gate's clock arc and every edge behind it.
Those gates are timed with SE at 0 and their enable checks disabled, so that
the clock reaches their registers on the same arcs as in func.

Clock tree
~~~~~~~~~~

The insertion delay is the arrival of the clock at every register clock pin
and SRAM clock pin of the flat block, midway between the early and the late
arrival. It is measured for clk and csr_clk, in func and shift, at SS, TT and
FF. The largest insertion must be at most 600 ps and the skew, the spread over
the registers, at most 100 ps. SRAM clock pins count towards the insertion and
are printed apart. A design counts as having a clock tree when buffers drive
the clock at every level that holds its registers, and before then the check
fails without measuring.

Gating and Vt shares
~~~~~~~~~~~~~~~~~~~~

Each clock network is traced from its port through buffers, inverters and ICG
cells. A flop is behind a gate when an ICG lies between the port and its clock
pin. At least 90% of the flops must be behind a gate, for the slice, for the
top's own flops and for the whole block with the slice counted four times.
SLVT cells (names ending in ``_SL``) may be at most 25% of the standard cells
with a timing view, at each level and for the whole block.

Power ratios
~~~~~~~~~~~~

The standard-cell power of the final netlists is computed flat in OpenSTA at
TT with the extracted parasitics and the activity of three runs of the bench on
the netlist (``make power-activity``): the steady windows of workload,
one_slice and idle. The check fails if a dump gives the activity of fewer than
95% of the pins. The SRAM Liberty power is left out. In its place a bank counts
2 mW and a buffer macro 4 mW when accessed every cycle and a tenth of that
when disabled, weighted by the share of cycles with an enable high (ren_in or
wen_in for a bank, ce_in for a buffer macro). The ratios idle/workload (at
most 0.15) and one_slice/workload (at most 0.40) are judged on the standard
cells alone. The totals with SRAMs are printed as estimates.

Netlist simulation
~~~~~~~~~~~~~~~~~~

The scan check traces every chain of a level's netlist through buffers,
inverters and the output AND, and shifts each chain in the simulator with the
kit's cell models: a flush, then one capture with scan_en low and an unload,
in which each flop must hold the value that its D pin had before the capture
edge. The four-state check runs the top RTL and netlist from all-X through
both resets at their minimum length, with gating at its reset value, and
counts unknown values on the control outputs after the synchronizers release.

Hand-off views
~~~~~~~~~~~~~~

The view check reads each level's hand-off views and compares them with the
final layout and the sign-off runs. The LEF must have the die's size, every
signal pin of the DEF on the same layer with the same shape, the DEF's supply
straps of its highest layer as pin shapes, and obstructions on every routed
layer. Each Liberty view is timed in a one-instance wrapper and the routed
netlist with its SPEF under the same plain budgets, one corner a session, and
each port's setup and hold slack from the view may be at most 1 ps better than
the netlist's and at most a tenth of the period worse. Each mode's SDC at each
corner must give the clocks, port delays, exceptions and case analysis that
sign-off timed.

Grade comparison
~~~~~~~~~~~~~~~~

The grade check compares the faster grade with the base grade: the synthesized
netlists byte for byte, the slice's abstracts line for line, and each level's
die, rows, pins with their shapes, fixed instances and supply nets in the
routed DEFs. Its planted fault widens the faster slice by one site. The path
classes (``make path-classes``) list the worst path to every endpoint under
50 ps at SS in func and sort them into the classes of the grade's plan; an
endpoint that no rule places stops the listing.

Hold and clock recovery
-----------------------

Release 2.0 met every target at both grades, but its top carried 8,999 hold
buffers at the base grade and 6,814 at the faster one, about a quarter and a
fifth of its cells, and its clock tree at the base grade had grown from 420 to
504 ps of insertion at SS since release 1.3. This section sorts that padding by
its causes, from the layouts of release 2.0, and sets the lever for each.

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

``make hold-classes`` (checks/hold_classes.tcl and .py) follows every buffer
named ``hold*`` back to the pin that drives its chain and forward to the pins
that it pads, and takes the worst hold path through each padded pin in func and
shift at FF and SS, flat, with the extracted parasitics of both levels. A
buffer is sorted by its first padded pin and by where that path starts and
ends; its delay is taken at FF and its power at TT in the workload. In release
2.0 every class binds at FF, all but a few scan ports in func, where the scan
inputs are timed as well. The figures below are the counts of the released
layouts (grade 983 / grade 1106).

===================================  =============  ===========  ===========  ============  =========
class, top                           buffers        ps per pin   median skew  median slack  area um2
===================================  =============  ===========  ===========  ============  =========
scan inputs inside a chain           4,393 / 3,847  22.9 / 19.5  42.9 / 36.6  26.5 / 25.6   360 / 306
ingress and port registers           2,973 / 1,604  48.6 / 30.9  (port)       41.6 / 33.4   239 / 133
buffer macros' write data (u_vbuf)   747 / 1,162    36.6 / 42.5  56.7 / 63.4  44.6 / 60.5   63 / 96
operation queue slots                335 / 71       12.4 / 12.1  43.8 / 37.6  42.7 / 40.2   25 / 5
out of the slices                    275 / 27       18.7 / 16.3  33.8 / 35.2  46.5 / 38.5   22 / 2
into the slices                      161 / 49       19.1 / 18.5  54.7 / 62.3  50.2 / 42.0   13 / 4
five small classes                   115 / 54       12 to 29     33 to 58     19 to 71      9 / 4
all                                  8,999 / 6,814                                          730 / 550
===================================  =============  ===========  ===========  ============  =========

The five small classes are the transfer network, the dispatcher, the egress
control, BIST and the scan ports. Median skew is the capture register's late
clock arrival less the launch register's early one, and median slack the hold slack that the padded pins
keep at sign-off's corner with the buffers in place. At TT in the workload the
top's hold buffers take 279 / 263 uW of switching and internal power and leak
0.94 / 0.68 uW. In the slice, 599 / 658 of its 941 / 1,005 buffers pad scan
inputs inside its chains (skew 45.6 / 40.9 ps) and 308 pad its control
(u_ctrl); the slice keeps a hold margin of 20 ps at its tree and route stages.
No buffer padded an egress FIFO slot-to-slot path or a synchronizer stage: the
egress slots are loaded through multiplexers and the register port's crossings
have no hold check, so the lever for registers joined without logic has no
class to act on.

Causes, in figures:

- Scan inputs. The chains were stitched by place before the tree, as one
  serpentine over each clock domain, so 5,246 of the base top's 7,500 links
  join flops under different clock cells, and none of the padded scan pins had
  launch and capture on one cell. With a QN to SI path of about 42 ps at FF,
  a link whose capture clock comes more than about 25 ps after its launch
  clock needs padding, and the median skew of the padded links is 43 ps.
- Ingress and port registers. Inputs arrive at the mean clock arrival (the
  budgets' reference register) with no minimum delay, and the first registers
  of the stream slots sit behind clock gates two or three levels below the
  reference register's leaf, so their capture clock comes later; one input
  (s_axis_tdata[148]) needed about 50 ps and got seven buffers (104 ps).
- Over-padding. The padded pins keep a median of 26 to 60 ps of hold slack at
  sign-off where repair asked for 2 to 5 ps. On the same final layout of the
  base top, the tree stage's placement estimate puts hold slack within -0.2 ps
  of extraction at the median (10% at -9.4 ps, 90% at +11.5 ps; 183 pins
  below zero that extraction leaves above it), and the route stage's
  global-route estimate within -0.1 ps (-7.5 and +4.9 ps; 24 pins). The
  estimates are therefore not biased; the slack is left by buffers shared by
  several sinks, sized for the worst of them, by the strip and repair of the
  input paths and by later setup repair that lengthened padded paths.

Clock tree of release 1.3 and 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both releases build the register tree with the same script and ten levels.
Release 1.3's builder took 646 buffers, 651 of its 655 clock cells LVT
(BUFx6f, x10, x3 and x4f the most used); release 2.0's took 456, all RVT. No
buffer list was given, so the builder picked from the libraries, and its pick
changed between the two releases, whose netlists and constraints differ. The registers' mean
arrival at the tree stage went from 391.7 to 477.3 ps at SS (235.2 to 280.4 ps
at FF), and the balance against the slices, which follow the register tree,
grew from two to three root delay buffers and from 4 / 2 / 0 / 0 to 8 / 5 / 4 / 3
pads ahead of the slices' taps, which put the slices' clock pins at 267 to
342 ps at SS against 192 to 251 ps. The 84 ps are the RVT tree cells: each
level is about a fifth slower. With LVT buffers given to the builder, the
same placement gives 373 ps at the tree stage.

Levers and expected gains
~~~~~~~~~~~~~~~~~~~~~~~~~

- Scan chains ordered again after the tree (flow/common/scan.tcl,
  ``scan_reorder_by_clock``, at the top's tree stage): each of the top's own
  chains keeps its flops, ports, clock, length and last flop, and a walk from
  its first flop takes the nearest flop under the same clock cell next, and
  then the nearest of another cell. On the base top's placement the links
  between clock cells fall from 5,246 to about 2,000 and the flop-to-flop
  length grows from 27.7 to 36.3 mm. Expected: the tree stage's hold repair
  inserts about 1,800 fewer buffers. The slices' chains pass through as they
  stand.
- Hold recovery on the routed top (flow/top/route_edits.tcl,
  ``recover_hold_buffers``, in the fix stage once setup is met): every hold
  buffer comes out where the worst hold path through it keeps 8 ps at FF and
  SS without the buffer's own delay, above the 90th percentile of the route
  stage's estimate against extraction (4.9 ps); scan shift, which the removal
  does not time, is repaired again at 2 ps. On release 2.0's base top, 4,361
  buffers could go at 10 ps and 5,793 at 5 ps.
- The tree's buffers given as LVT (BUFx2 to BUFx24), as in the slice, which
  restores release 1.3's structure. Expected: about 420 ps of insertion at SS.
- The repair margins stay as they are (5 ps at the tree stage, 2 ps on
  extracted wires): the estimates show no bias that a margin would correct.
- A delay cell in place of a chain: the kit's HB1xp67 to HB4xp67 are outside
  the flow's cell list (``*xp*`` is not used, for its weak drive at SS), and
  this job does not open it.
- Leakage (flow/common/vt_recovery.tcl, ``recover_vt``): on the routed
  layout every LVT cell outside the clock network goes to RVT where every
  path through it keeps the setup slack that the stage aims at, at SS: 25 ps
  at the top's fix stage (its ports are asked for 15 ps more there) and 15 ps
  at the slice's route stage (ten above its repair's 5 ps); paths that fall
  below it get their swapped cells back, the longest delay first. Leakage of
  release 2.0's standard cells at TT / at SS, 100 C: slice 6.31 / 67.5 uW, top
  7.84 / 95.6 uW, block 33.0 / 365.2 uW (base grade); 7.86 / 82.2, 9.98 /
  116.6 and 41.4 / 445.3 uW (faster grade), with LVT shares of 28.7% / 6.8%
  and 35.4% / 10.2% (``make leakage``).

What is left to repair after the levers: the ingress registers' padding, set
by the input budgets' reference and the depth of the slots' gated trees, and
the links between clock cells that the chains cannot avoid.

Outcome
~~~~~~~

The levers went into the flow as planned, with four changes that the closing
runs called for (``runs/vdsp_hold_recovery.rst``):

- The LVT tree stays at the base grade only. At the faster grade its fix
  stage ended 20 ps short on the stream-ready input into the egress clock
  gate, and the faster grade keeps the builder's pick, as in release 2.0.
- Input-enabled clock gates aim at 60 ps of enable slack at the tree stage
  at the faster grade (30 at the base grade), where the routed enable read
  26 ps below the estimate, and a gate's dont_touch is lifted for its delay
  buffer, which it had stopped.
- Hold recovery keeps 10 ps more on paths from the inputs (18 ps), whose
  reference register sign-off picks in a session of its own: flat timing read
  them up to 6.5 ps below the fix stage. Recovery runs before and after the
  setup repair, and hold is then repaired to 8 ps in func and in scan shift.
- A clock buffer whose registers see more than 85 ps of slew at SS takes the
  next size: sign-off bounds that slew at 60 ps at TT, and one leaf buffer
  drove a register 39 um away at 60.7 ps. Where the slew is a long wire's, a
  larger driver barely helps, so a stage after the fix stage reads the routed
  top at TT and moves each register clock pin over 57 ps to the nearest leaf
  of the same gated clock.

The first whole sign-off runs of those layouts left three goals open, and the
closing runs added four more changes (commit 850e726):

- At the faster grade the delay ahead of an input-enabled clock gate is a
  BUFx4f_ASAP7_75t_L, about half a BUFx2's delay. Behind a BUFx2 the egress
  gate clocked the m_axis_tdata registers 47.6 ps after the mean arrival that
  the budgets count from, over the grade's bound of 45.2 ps.
- At the base grade the clock trunk and the slices' taps are LVT, as the
  register tree is. The register tree's insertion is not its own: its root
  waits behind delay buffers until the far slice's registers, reached through
  the RVT trunk, are clocked, and with an LVT tree that wait was four BUFx2
  stages (105 ps at SS). With the LVT trunk the tree stage's mean arrival
  fell from 405 to 348 ps at SS.
- Balance: a slice within the pads' dead band takes a trim, a BUFx4f_L of
  about 16 ps, where it is more than 0.6 trims early, and the register tree's
  root pads change only for a whole pad's lag. With whole pads alone two slices
  stayed 12.6 ps early and the flat skew was 63 ps; with a dead band of 0.6 pads
  at the root the tree swung between none and one pad from round to round.
- The fix stage's last hold repairs ask 7 ps more of the paths from the
  stream and operation inputs, in both modes: flat timing picks its reference
  register among the slices' registers as well, and read those paths 6.5 ps
  below the stage (+3.1 ps flat against +9.6 ps).

The faster grade's goal of at most 3,407 hold buffers at the top stays missed
after three attempts: the levers above (4,556), the smaller delay ahead of the
input-enabled gates (4,458), and the LVT tree at the faster grade with those
gates' delay working (its fix stage ended 16.7 ps short of setup at
u_axis_out.count[3], from m_axis_tready, and was stopped); release 2.1 had
4,163 (``runs/vdsp_hold_recovery.rst``). The layouts of release 2.2 have 4,692
and 5,814, over both goals, mostly on scan inputs between the egress FIFO's
slots (``runs/vdsp_csr_request.rst``).

Outline at RTL freeze
---------------------

The floorplan derives each outline from the synthesized netlist. At RTL freeze
the slice's core is 88.02 x 72.90 um (6,417 um2) in a die of 92.34 x 77.22 um
(7,130 um2), in which the scan netlist (2,268 um2) and the four banks
(1,124 um2) start at 52.86%, the starting utilization of 53% less the rounding
to whole sites and rows. The top's die is 418.5 x 167.4 um (70,057 um2),
2.5 to 1, set by the slice row and the buffer macros. The limits hold a slice
core of at most 6,480 um2 and die of at most 7,220 um2, and a top die of at
most 70,800 um2.
