vdsp_grade_1106
===============

The 1105.92 MHz grade (904.22 ps) of both levels, closed from the base grade's
synthesized netlists and scanned floorplans, and the base grade laid out again
with ECO 2's line in the RTL. Every figure is from the working build of release
2.0 (tag ``v2.0``; records of commit c4587af) unless a row names another
layout.

Start
-----

``make GRADE=1106`` copies ``build/vdsp_slice/1_synth.v`` and ``3_scan.odb``,
and the top's, into the grade's folders, so both grades have the same cells,
outline, rows, macro places, pins and supply pins (``make grade-check``: netlists
equal byte for byte, slice abstracts equal, 218 slice pins and 830 top pins, the
same fixed instances and supply nets at both levels). The grade's limits files
differ from the locked ones only in these lines:

.. code-block:: text

   $ diff signoff/vdsp_top.limits.toml signoff/vdsp_top_1106.limits.toml
   < # vdsp_top: queue, dispatch, transfer network, vector buffer, streams and register port
   > # vdsp_top, 1105.92 MHz grade: queue, dispatch, transfer network, vector buffer, streams and register port
   < # 3% at 1.25 times full-load power is 2.4% at the workload's power,
   < # shared 2.0% to the top and 0.4% to the slice
   > # 3% at 1.25 times the grade's own full-load power is 2.4% at the workload's power,
   > # shared 2.0% to the top and 0.4% to the slice, as in the base grade
   < # core clock, 983.04 MHz
   > # core clock, 1105.92 MHz
   < period_ns = 1.01725
   > period_ns = 0.90422
   < # operation queue from the sequencer
   > # operation queue from the sequencer, on the same clock: 8/9 of the base grade's budgets
   < input_ns = [0.0, 0.41]
   < output_ns = [0.0, 0.51]
   > input_ns = [0.0, 0.364]
   > output_ns = [0.0, 0.453]
   < # AXI4-Stream ingress and egress
   > # AXI4-Stream ingress and egress, on the same clock: 8/9 of the base grade's budgets
   < input_ns = [0.0, 0.56]
   < output_ns = [0.0, 0.51]
   > input_ns = [0.0, 0.498]
   > output_ns = [0.0, 0.453]

``signoff/vdsp_slice_1106.limits.toml`` differs from the slice's locked file in
the title, the drop comment and ``period_ns`` alike.

Failing paths by class
----------------------

``make GRADE=1106 path-classes`` times the flat block at SS in func with the
faster grade's SDC and sorts the worst path to every endpoint under 50 ps.
Before is the base grade's routed layouts of this commit, after is the faster
grade's:

============================  ==================  ==================
class                         before: failing,    after: failing,
                              worst ps            worst ps
============================  ==================  ==================
bank outputs                  0, none listed      0, none listed
lane arithmetic               272, -69.4          0, +18.7
addend loop                   672, -71.9          0, +31.6
transfer network              13, -82.2           0, +27.0
port paths                    182, -76.0          0, +30.7
clock-gate enables            4, -51.2            0, +27.0
BIST                          17, -70.2           0, +40.6
queue, dispatch and control   6, -30.2            0, none listed
all                           1,146 of 2,476,     0 of 353,
                              -82.2               +18.7
============================  ==================  ==================

Slice
-----

The first faster-grade run of the slice went through the flow minutes before the
plan's section was committed (commit f2820e6); the section was written from the
base layouts' timing above, not from that run.

The base grade's slice flow, run at the faster SDC, closed the slice at the
first try. The tree stage's repair took the estimate from -90.6 to +25.6 ps by
sizing and RVT to LVT swaps, and sign-off passed at +25.1 ps setup and +14.3 ps
hold. The LVT share of the slice's cells rose from 28.7% to 35.4%, and the cell
area from 2,488 to 2,579 um2. No SLVT cell was needed.

Top
---

The first faster top passed sign-off's slack (+9.8 ps setup, +10.3 ps hold)
but failed two targets:

.. code-block:: text

   FAIL flat timing func ss: port setup WNS of the inputs 2.9 ps is below 20 ps
   fail port_skew/func/SS/clk: 0.052174 ns (at most 0.045211), u_axis_in.slot[0].beat_last$_DFF_P_/CLK
        at 0.4693, mean 0.4171; 131 of 2086 port registers over

and the base grade's new top, whose RTL differs from release 1.3 by ECO 2's
line alone, fell to -8.9 ps in flat timing on op_data (sign-off's view +2.6
ps). Four attempts followed, each judged on the routed top:

==  ==============================================  =======================================================
#   change                                          result
==  ==============================================  =======================================================
1   a stage after routing, ``6_1_fix``, that keeps  the route stage's scan-shift hold rounds had run with the
    both modes loaded and repairs setup to 25 ps    functional constraints dropped, which took op_data to
                                                    -7.7 ps; flow +25.8 ps (base), +15.7 ps (faster grade),
                                                    flat port inputs of the faster grade +2.9 ps
2   15 ps more asked of the stream and operation    flat port inputs +15.3 ps (faster grade), but the port
    inputs in that stage, and one delay buffer at   skew rose to 62.8 ps (base) and 75.2 ps (faster grade):
    the clock of an input-enabled gate short of 30  the gates' registers are port registers
    ps
3   hold buffers that the 15 ps make redundant      flat port inputs +26.6 ps with the delays of 2, which
    taken out (165 in the faster top)               still break the port skew; without them the out_gate
                                                    enable from m_axis_tready stayed at +15.9 ps in the flow
4   input-enabled gates swapped from ICGx8DC to     enables at 54 to 65 ps at the tree stage, no gate
    ICGx5 at the tree stage, the delays of 2        delayed; sign-off slack, electrical and clocks pass at
    withdrawn                                       both grades, flat port inputs +42.4 ps (base) and
                                                    +40.3 ps (faster grade)
==  ==============================================  =======================================================

The cause of the last misses was the gate: repair sizes the input-enabled
gates to ICGx8DC, whose setup time at SS is about 78 ps, where the plain ICGx5
needs about 45 ps (the kit's SEQ LVT SS tables). The gate sits high on the
tree, 180 ps ahead of the mean register arrival, so its enable has the least
time of any port path. The first run of attempt 4 also failed sign-off's
electrical check (``port_buffers``: m_axis_tready and s_axis_tvalid drove a
rebuilt gate beside their buffer); the fix stage now moves such loads behind
the buffer and its repairs rebuild no logic and take out no buffer.

Hold buffers, Vt and clock
--------------------------

==========================  ===============  ===============  ===============  ===============
figure                      slice, base      slice, faster    top, base        top, faster
==========================  ===============  ===============  ===============  ===============
cells (final netlist)       17,761           18,464           35,801           33,854
LVT share                   28.7%            35.4%            6.8%             10.2%
SLVT cells                  0                0                0                0
hold buffers (hold*)        941              1,005            8,999            6,814
==========================  ===============  ===============  ===============  ===============

Hold buffers stay off setup-critical paths by the route stage's trim and the
fix stage's trim. The SLVT share is 0% at each level and in the block
(``make GRADE=1106 vt-share``).

Drop
----

On the base grade's grid the faster top failed sign-off's drop:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 935 s
           fail drop/VSS: 2.0213 % (at most 2), 14.1 mV at u_slice0 (55.674, 38.274)

The drop was measured by sign-off on the routed faster top, not on its
placement. The worst node is a slice's supply node, fed from the bump rows above and
below it through the top's M7 straps. The faster grade's placement stage
builds the grid again with the M7 straps over the slices at 2.7 um a net
instead of 5.4 (the slices' macro grid), on the same M9 pins; the pin shapes
that the rebuild adds on M7 at the die edge are taken out, and ``make
grade-check`` finds the pins equal. The drop fell to 1.33% (VDD) and 1.23%
(VSS), the slice's stays at 0.38% and 0.37% of its 0.4%.

Layouts
-------

The faster grade's routed top and slice (``make GRADE=1106 picture-top
picture-slice``); ``vdsp_top_1106_placed.png`` and
``vdsp_slice_1106_placed.png`` show them placed.

.. image:: vdsp_top_1106_routed.png
   :width: 800

.. image:: vdsp_slice_1106_routed.png
   :width: 400

Both grades
-----------

The whole sign-off runs (``--record``, excerpts in ``signoff/``) and the
project's checks of release 2.0:

======================================  =====================  =====================
figure                                  base, 983.04 MHz       faster, 1105.92 MHz
======================================  =====================  =====================
sign-off, slice / top                   PASS / OPEN            PASS / OPEN
setup, slice / top (sign-off)           +48.8 / +46.1 ps       +25.1 / +30.6 ps
hold, slice / top (sign-off)            +11.3 / +4.3 ps        +14.3 / +7.5 ps
flat setup, port inputs, port outputs   +35.2, +42.4, +80.4    +18.7, +27.0, +66.5
                                        ps                     ps
flat hold (worst of FF and SS)          +4.5 ps                +7.8 ps
clock insertion / skew, flat, SS        504 / 59 ps            439 / 71 ps
port register skew, top (bound)         34.9 ps (50.9)         43.9 ps (45.2)
drop, top / slice                       1.76% / 0.31%          1.33% / 0.38%
sign-off power, top / slice             101.1 / 19.9 mW        115.4 / 22.9 mW
standard-cell power at TT, workload     49.96 mW               58.38 mW
idle / one slice ratios                 3.1% / 27.1%           3.0% / 27.0%
leakage, top (sign-off)                 0.52 mW                0.53 mW
cell area, slice / top                  2,488 / 5,380 um2      2,579 / 5,197 um2
LVT share, slice / top                  28.7% / 6.8%           35.4% / 10.2%
SLVT share                              0%                     0%
spares, farthest of a kind, slice/top   18.1 / 37.0 um         18.0 / 36.4 um
control mutants, top                    65% (open)             65% (open)
======================================  =====================  =====================

``make GRADE=1106 check-views check-views-fault`` compares the faster grade's
hand-off views with its layouts and sign-off runs (0 faults at both levels; the
three planted faults fail). Its first run stopped on a make variable that named
a shell variable of its own (``$level_1106``) instead of the level's folder.
