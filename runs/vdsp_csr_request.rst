vdsp_csr_request
================

The register port's request lines held in csr_clk registers, and the new
layouts of the top at both grades that carry it (release 2.2). The slices do
not change: their layouts rebuild byte for byte as in release 2.1.

Failing case
------------

At 983.04 MHz (the same at 1105.92 MHz), with CTRL holding 0x51:

1. On a csr_clk edge the master raises csr_req with csr_write 1, csr_addr
   0x004, csr_wdata 0x30.
2. The next csr_clk edge registers the request in the register port.
3. From that edge to about two core cycles later (10 to 12 core cycles after
   csr_req rose at 983.04 MHz, 12 to 13 at 1105.92 MHz), csr_rst_n is
   asserted for 40 ns. From then on the master, in its own reset, holds
   csr_req low and drives csr_write 1, csr_addr 0x004, csr_wdata 0xF1.
4. After the release, CTRL and BIST_STATUS are read.

CTRL read 0x000000F1, a write that the master never requested; with csr_addr
0x020 and csr_wdata 1 on the lines during the reset, BIST started and wrote
zeros to every bank word and buffer beat. The outcome that the specification
allows is CTRL 0x51 (the request dropped) or 0x30 (taken and completed as
raised), and no BIST. A master whose lines reset to zero had the taken write
replaced by a read of ID.

Cause
-----

``rtl/csr_regs.v`` loaded the core's access_word, access_write and
access_data from the ports csr_addr, csr_write and csr_wdata on the clk edge
where the synchronized request first rose (take), two or three core cycles
after the csr_clk request register had set. csr_rst_n clears that register
only at the next csr_clk edge and cannot withdraw a take that is under way,
so in that window the core captured whatever the lines carried during the
reset. Nothing in the csr_clk domain held the request's lines. The sign-off
configurations had taken those ports into the core as a crossing of scheme
other ("the master holds them stable from csr_req high until csr_ack"), and
the constraints bounded their paths into clk at 5 ns plus a clk period, on the
same claim, which a reset of the master breaks.

Fix
---

- RTL (commit 087a295): held_write, held_word (csr_addr[11:2]) and held_data
  (csr_wdata[7:0], of which bits 0, 1 and 4 to 7 are used and kept by
  synthesis: 17 flops) load on the csr_clk edge that registers the request,
  only out of reset, behind a clock gate of their own; the core's access
  registers load that copy when the synchronized request rises. Chain 31
  holds the top's csr_clk flops: 53, against 36.
- Constraints: the max delay from csr_write, csr_addr and csr_wdata into clk
  is gone; those ports end at csr_clk registers under the port's own input
  delays (5 ns max, 0 min), and the paths between the clocks keep their
  one-period bound with no hold check.
- Sign-off configurations of both tops: the crossing of scheme other is
  replaced by a qualified crossing from held_* to access_*, whose clock gate
  follows from the listed request synchronizer.
- Layout (commit cf8c661): a stage after the fix stage reads the routed top
  at TT and moves a register clock pin over 57 ps to the nearest leaf of its
  gated clock (below).

Test
----

The locked testbench (``tb/vdsp_tb.sv``) holds the case: in every
register-port reset the master drops csr_req at once and drives a write of
CTRL = 0x000000A0, and the handshake sweep meets each clk cycle of a port
reset alone with a write. ``signoff run signoff/vdsp_top.toml --only bench``
on the RTL before the fix:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 76 s
           fail run/test=resets: %Error: vdsp_tb.sv:81: Assertion failed in vdsp_tb.fail: CTRL 000000a0 after a reset in clk cycle 11: the write that the master drove only in the reset

With the fix, 16 of 16 runs pass at both grades (``--only bench`` of
vdsp_top and vdsp_top-1106), and the whole runs below pass bench and gatesim
(the same runs on the synthesized and routed netlists) at both grades.

Layouts
-------

Both tops were laid out again from synthesis with the flow of commit 850e726
(release 2.1's) and the changed constraints. The first whole sign-off run of
the base top failed one item:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1119 s
           fail slew/func/TT: 62.095 ps (at most 60), u_axis_in.slot[1].beat_data[255]$_DFF_P_/CLK; 2 of 7651 pins over

Two ingress registers of slot 1 (beat_last and beat_data[255]) stood 51 and
45 um from their leaf buffer, a BUFx12f whose other 31 sinks lie 40 um to the
east: 63.6 ps at TT and 71.6 ps at SS on the project's extraction, 30.6 ps at
the driver. The slew is the wire's, so it reads nearly the same at TT as at
SS, and the fix stage's upsizing, which acts above 85 ps at SS, left it. The
slot's clock gate has another leaf (BUFx5, 24 sinks) 10 and 15 um from them.
``flow/top/6_2_slew.tcl`` now reads the routed top at TT alone and moves each
register clock pin over 57 ps to the nearest leaf of the same gated clock,
routes the touched nets again and fails if a pin is still over:

.. code-block:: text

   clock slew: u_axis_in.slot[1].beat_data[255]$_DFF_P_/CLK from clkbuf_leaf_7__12914_ (45.1 um, 63.6 ps, arrival 298.8 ps) to clkbuf_leaf_6__12914_ (15.2 um, 39.6 ps, arrival 286.9 ps)
   clock slew: u_axis_in.slot[1].beat_last$_DFF_P_/CLK from clkbuf_leaf_7__12914_ (50.7 um, 63.4 ps, arrival 296.8 ps) to clkbuf_leaf_6__12914_ (10.2 um, 39.6 ps, arrival 286.8 ps)

The faster top had no register clock pin over 50 ps at TT, and the stage
left it as it was.

Sign-off
--------

Whole runs (``make SIGNOFF_FLAGS=--record signoff``, 2026-12-27; excerpts in
``signoff/``):

.. code-block:: text

   SIGNOFF PASS vdsp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vdsp_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vdsp_slice-1106: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vdsp_top-1106 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The crossings check passes at both tops with no entry of scheme other for the
register port (8 of 8 items); its table lists the 17 held_* to access_*
crossings as qualified by the request synchronizer. The control mutants are
open as before, with the same seven survivors under new numbers (91, 94, 95,
96, 100, 102, 108; the draw from 99 up moved by one), as ``signoff/pending``
gives.

The project's own checks ran in the same ``make signoff`` on both grades'
layouts and passed, each planted fault failing as it should: flat timing,
clock tree, gating and Vt shares, scan shift through all 80 chains (lengths
53 to 245, 0 failed), four-state reset on the RTL and the netlist, the BIST
time-out on the RTL, the synthesized and the routed netlists with its
unforced run and its two mutants failing, the spare check, the power ratios,
the hand-off views against the layouts, the grade check and the bench
runner's crash rule (exit 0 in 142.6 min, slices included).

Figures
-------

Before is release 2.1 (tag ``v2.1``, its figures as recorded); after is the
layouts of commit cf8c661's flow, base / faster grade:

=========================================  =========================  =========================
figure                                     release 2.1                release 2.2
=========================================  =========================  =========================
setup, top at sign-off (SS)                +23.7 / +29.3 ps           +31.0 / +26.1 ps
hold, top at sign-off (FF)                 +8.4 / +7.0 ps             +7.3 / +9.7 ps
setup / hold, flat                         +12.3 / +8.9; +14.9 /      +15.0 / +10.2; +14.9 /
                                           +10.0 ps                   +9.2 ps
port paths, flat, inputs / outputs         +43.3 / +43.0; +32.1 /     +49.2 / +52.1; +26.4 /
                                           +63.9 ps                   +65.6 ps
clock insertion / skew, flat, SS           391 / 54; 402 / 51 ps      370 / 42; 420 / 71 ps
clock slew at the registers, TT            within 60 ps               38.5 / 48.7 ps
port register skew (bound 50.9 / 45.2)     24.1 / 34.9 ps             18.5 / 37.7 ps
hold buffers, top                          4,148 / 4,163              4,692 / 5,814
placed cells, top                          31,120 / 31,234            31,737 / 32,234
cells after synthesis, top                 18,691                     18,803
standard-cell power, workload, TT          49.64 / 57.83 mW           49.61 / 57.90 mW
leakage, block, TT / SS 100 C              26.4 / 303.6; 30.8 /       26.6 / 306.2; 30.4 /
                                           348.4 uW                   344.3 uW
LVT share, top                             2.9 / 4.0%                 2.9 / 3.0%
static drop, top                           1.76 / 1.32%               1.76 / 1.32%
=========================================  =========================  =========================

The slices' figures are release 2.1's (setup +21.3 / +20.3 ps, hold +11.3 /
+14.3 ps, drop 0.31 / 0.38%). All of release 2.2's come from the whole
sign-off runs (``--record``) and the project's own checks on these layouts
(``make [GRADE=1106] flat-timing clock-tree vt-share power-ratios leakage
hold-classes``).

The top's hold buffers rose at both grades. ``make hold-classes`` on the
base grade, release 2.1 (rebuilt byte for byte from ``v2.1``) against this
layout: the ingress and port registers 1,664 -> 1,580, the buffer macros'
write data (u_vbuf) 962 -> 721, the egress (u_axis_out) data 148 -> 8, but
the scan links inside the top's chains 1,221 -> 2,150, of which 1,606 pad
scan inputs in u_axis_out (912 before): links between the egress FIFO's
slots, whose clock gates' subtrees arrive 20 to 40 ps apart at FF. The
chain reordering after the tree left as many links between clock groups as
before (2,146 against 2,068), but more of them now join an early launch to
a late capture (1,538 padded scan inputs against 991). These buffers stand on scan inputs and do not toggle in
function, so the top's hold-buffer power fell (181 against 217 uW at TT in
the workload); they cost area (384.6 against 336.1 um2) and leakage.
At the faster grade (``make GRADE=1106 hold-classes``) the top has 5,814:
the ingress and port registers 2,204 (release 2.1: 1,833), the buffer macros'
write data 1,131 (877) and the scan links inside the chains 2,056 (1,305),
on 1,370 padded pins with a median skew of 35.3 ps at FF (release 2.1's
classes as in ``vdsp_hold_recovery``).
