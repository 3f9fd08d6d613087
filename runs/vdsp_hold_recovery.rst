vdsp_hold_recovery
==================

The top's hold buffers and clock tree recovered at their causes, and leakage
recovered, at both grades (``doc/plan.rst``, Hold and clock recovery). Before
is release 2.0 (tag ``v2.0``, its layouts rebuilt byte for byte); after is the
working build of the flow of commit 28a3c86 and later, whose figures are named
with their runs below.

Counts of release 2.0
---------------------

``make [GRADE=1106] hold-classes`` on release 2.0's layouts (checks run on
copies of its databases, ``CHECK_TOP_DB`` and ``CHECK_SLICE_DB``), base grade:

.. code-block:: text

   level  class                                        buffers   pins  ps/pin  area um2   dyn uW  leak nW  skew ps  slack ps one leaf    binds
   slice  data: other (u_ctrl)                             308    135    33.4      26.4      4.3    51.01     51.3      51.4       0%  func ff 308
   slice  scan: inside a chain                             599    579    16.8      45.7    146.6    53.74     45.6      28.5      10%  func ff 599
   top    data: ingress and port registers                2973    827    48.6     238.5    110.5   313.87    292.4      41.6       0%  func ff 2973
   top    data: into the slices                            161    130    19.1      12.8      2.8    23.67     54.7      50.2       0%  func ff 116/shift ff 45
   top    data: other (u_op_queue)                         335    325    12.4      24.9      2.4    42.30     43.8      42.7       0%  func ff 335
   top    data: other (u_vbuf)                             747    346    36.6      62.8     91.0    68.83     56.7      44.6       0%  func ff 747
   top    data: out of the slices                          275    214    18.7      22.1     10.5    24.88     33.8      46.5       0%  func ff 275
   top    scan: inside a chain                            4393   3076    22.9     360.0     58.1   448.78     42.9      26.5       0%  func ff 4385/shift ff 8
   slice  all                                              941                     75.0    154.1   110.17
   top    all                                             8999                    730.2    278.8   935.88

Faster grade:

.. code-block:: text

   slice  data: other (u_ctrl)                             308    144    31.3      26.7      7.3    51.16     42.6      61.3       0%  func ff 308
   slice  scan: inside a chain                             658    630    16.8      50.1    194.9    57.65     40.9      29.6      16%  func ff 658
   top    data: ingress and port registers                1604    738    30.9     132.6     68.0   174.81    248.4      33.4       0%  func ff 1604
   top    data: other (u_vbuf)                            1162    419    42.5      96.0    139.4   112.03     63.4      60.5       0%  func ff 1162
   top    scan: inside a chain                            3847   3191    19.5     305.9     47.8   370.59     36.6      25.6       0%  func ff 3833/shift ff 14
   slice  all                                             1005                     79.9    208.2   114.05
   top    all                                             6814                    549.8    262.9   680.49

The smaller classes (BIST, dispatcher, transfer network, egress control, scan
ports) are in ``doc/plan.rst``. ``checks/hold_estimates.tcl`` on release 2.0's
base top:

.. code-block:: text

   hold slack at FF, 13226 register inputs under the limit on extracted wires
   placement minus extracted: median -0.2 ps, 10% -9.4 ps, 90% +11.5 ps; 183 pins below zero there but not when extracted
   global    minus extracted: median -0.1 ps, 10% -7.5 ps, 90% +4.9 ps; 24 pins below zero there but not when extracted

Release 1.3's top, rebuilt from ``v1.3`` byte for byte (1_synth.v 5f3cc043df38,
6_final.def 28e423fc9c39), has 646 tree buffers with 651 of its 655 clock cells
LVT; release 2.0's has 456, all RVT. Registers' mean clock arrival at the tree
stage: 391.7 / 235.2 ps (SS / FF) in release 1.3, 477.3 / 280.4 ps in release
2.0.

Runs that decided
-----------------

All on the base grade's top unless named; setup is the fix stage's own figure,
with the stream and operation inputs asked for 15 ps more than their budgets.

====================================================  ======================================================
run                                                   result
====================================================  ======================================================
chains ordered by clock cell, groups in the order of  flop-to-flop length not measured; setup at the first
their mean place in the old chain, LVT tree           global route -357 ps (release 2.0: -62 ps), routed
                                                      -87 and -198 ps; stopped
nearest-neighbour walk inside and between groups      links 5,246 -> 2,008, 27.7 -> 36.9 mm; global route
                                                      -69 ps; tree stage's hold repair 5,858 -> 4,017
                                                      buffers
LVT tree, release 2.0's slice, recovery before the    setup +25.4 ps, hold +6.5 ps, 3,660 hold buffers
setup repair
Vt recovery, first form (every candidate swapped,     slice: 4,932 swapped, 4,624 back; cells of bracketed
then all on failing paths back)                       names never timed; rewritten
Vt recovery, paths below the aim give back their      slice worst setup -2.3 ps: the launching register's
swapped cells                                         clock-to-output was not counted; mended
LVT tree with the Vt-recovered slice                  fix stage stuck at +11.8 ps (aim 25); RVT tree +25.1
                                                      ps; later both grades varied by 20 ps from run to run
faster grade, LVT tree                                fix stage -20.6 ps, stream-ready input into the egress
                                                      gate; the faster grade keeps the builder's pick
faster grade, RVT tree, enable goal 30 ps             flat inputs +14.0 ps (FAIL, 20), the egress gate's
                                                      enable; the goal at the faster grade is 60 ps, and the
                                                      gate's dont_touch had stopped the delay buffer
faster grade, hold repaired in func only              flat shift hold -0.2 ps on a stream input; scan shift
                                                      gets its own round
base grade, sign-off                                  clocks FAIL: 60.709 ps of slew at one register at TT
                                                      (at most 60; 90.8 ps at SS), a BUFx2 leaf 39 um away;
                                                      clock buffers over 85 ps at SS take the next size
faster grade, sign-off of the flow of commit 28a3c86  clocks FAIL: port register skew 47.6 ps (at most
                                                      45.2): the BUFx2 ahead of the egress gate, which
                                                      clocks m_axis_tdata
faster grade, BUFx4f_L ahead of input-enabled gates   ``--only clocks`` PASS (port register skew 30.2 ps),
(copy of the flow)                                    flat inputs +35.2 ps, flat hold +9.4 ps, 4,458 hold
                                                      buffers; taken into the flow
faster grade, LVT tree again, the gates' delay        fix stage -16.7 ps at u_axis_out.count[3] from
working                                               m_axis_tready, 2,642 hold buffers inserted by its
                                                      rounds; stopped: the faster grade keeps the
                                                      builder's pick
base grade, LVT trunk and taps                        tree stage: registers 405.4 -> 348.3 ps at SS, root
                                                      delay buffers 2 -> 0; flat insertion 400.6 ps but
                                                      skew 63.2 ps (slices 0 and 2 12.6 ps early, inside
                                                      the pads' dead band of 14.4 ps) and flat hold
                                                      +3.1 ps (s_axis_tdata[240], shift, FF; 9.6 ps at
                                                      the fix stage)
and 7 ps more hold asked of the inputs in the last    flat hold +9.9 ps (shift, FF), setup +15.0 ps; skew
repairs                                               unchanged
and a trim (about half a pad) for a slice, steps of   the trim (15.8 ps, not 12) and the register tree's
half a pad                                            root pad (34 ps, not 24) swung from round to round
and a trim where a slice is 0.6 trims off, a whole    flat insertion 390.8 ps, skew 53.8 ps, setup
pad's dead band for the register tree                 +12.3 ps, hold +8.9 ps, inputs +43.3 ps, outputs
                                                      +43.0 ps; ``--only clocks`` PASS (port register skew
                                                      24.1 ps); taken into the flow (commit 850e726)
the same flow, faster grade                           flat insertion 401.5 ps, skew 51.1 ps, setup
                                                      +14.9 ps, hold +10.0 ps, inputs +32.1 ps, outputs
                                                      +63.9 ps; ``--only clocks`` PASS (port register skew
                                                      34.9 ps)
====================================================  ======================================================

After
-----

``make [GRADE=1106] hold-classes`` on the final layouts of release 2.1 (the
tops of commit 850e726's flow, the slices of commit 28a3c86's), base grade:

.. code-block:: text

   level  class                                        buffers   pins  ps/pin  area um2   dyn uW  leak nW  skew ps  slack ps one leaf                    binds
   top    data: ingress and port registers                1664    524    44.9     138.7     66.8   179.45    233.0      45.3       0%             func ff 1664
   top    data: into the slices                             36     13    38.8       2.9      0.0     5.59    267.7      31.3       0%              shift ff 36
   top    data: other (u_axis_out)                         148    117    20.9      12.2     13.0    13.20     46.3      32.8       0%              func ff 148
   top    data: other (u_op_queue)                          45     44    12.2       3.3      0.3     5.50     32.9      39.9       0%               func ff 45
   top    data: other (u_vbuf)                             962    431    35.7      74.8    119.1    77.60     49.6      38.1       0%              func ff 962
   top    data: other (u_xfer_net)                          13     12    15.7       1.1      0.2     1.77     33.7      26.9       0%               func ff 13
   top    data: out of the slices                           31     15    26.6       2.3      1.1     2.50     41.5      48.9       0%               func ff 31
   top    data: register port and synchronizers             21     21    13.1       1.5      0.0     2.80     35.4      28.7       0%               func ff 21
   top    scan: at a scan port                               7      5    24.8       0.6      0.0     1.33    237.4      29.9       0%               shift ff 7
   top    scan: inside a chain                            1221    991    20.2      98.7     16.6   123.81     34.7      25.6       0%  func ff 1213/shift ff 8
   slice  all                                              941                     75.0    154.1   110.17
   top    all                                             4148                    336.1    217.2   413.56

Faster grade:

.. code-block:: text

   top    data: ingress and port registers                1833    584    42.8     149.3     78.1   193.45    235.9      45.0       0%             func ff 1833
   top    data: into the slices                             38     15    37.1       3.1      0.1     6.01    269.7      30.6       0%    func ff 4/shift ff 34
   top    data: other (u_axis_out)                          28     24    17.8       2.2      2.3     2.20     40.8      30.7       0%               func ff 28
   top    data: other (u_op_queue)                          49     48    12.2       3.7      0.5     5.77     34.4      43.0       0%               func ff 49
   top    data: other (u_vbuf)                             877    445    31.3      67.2    124.2    68.72     55.9      39.1       0%              func ff 877
   top    data: other (u_xfer_net)                          10     10    12.6       0.7      0.2     1.02     33.1      25.9       0%               func ff 10
   top    data: out of the slices                           12      7    22.5       0.9      0.5     1.02     35.8      46.6       0%               func ff 12
   top    data: register port and synchronizers              3      3    12.6       0.2      0.0     0.40     38.3      28.1       0%                func ff 3
   top    scan: at a scan port                               8      3    39.6       0.6      0.0     1.26    232.7      31.0       0%               shift ff 8
   top    scan: inside a chain                            1305   1170    18.3     103.4     16.0   127.79     34.4      24.8       0%             func ff 1305
   slice  all                                             1005                     79.9    208.2   114.05
   top    all                                             4163                    331.3    221.9   407.64

The slices were not changed in their hold: their classes are as in release 2.0.
The scan class fell by 72% and 66%, the operation queue by 87% and 31%, the
crossings into and out of the slices by 78% and 89% (base) and 22% and 56%
(faster), and the ingress by 44% at the base grade but not at the faster one
(1,604 to 1,833), so the faster grade's goal of at most 3,407
is missed. The buffer macros' write data stay padded (747 to 962, 1,162 to
877), with a median skew of 50 and 56 ps from the write data registers to the
macros' clock pins. Against the layouts of commit 28a3c86's flow (3,740 and
4,556) the base top carries 408 more: the fix stage's last repairs now ask
7 ps more of the input paths (ingress 1,400 to 1,664). On the faster grade's
layout with only the smaller enable delay (``make GRADE=1106 hold-classes``
on it, before the trims and the input margin) the top had 4,458, the ingress
1,800 of them.

Whole sign-off runs (``--record``) and the project's checks on these layouts:

=====================================  ==========================  ==========================
figure                                 base grade                  faster grade
=====================================  ==========================  ==========================
sign-off verdict, slice / top          PASS / OPEN (mutants)       PASS / OPEN (mutants)
setup, slice / top / flat              +21.3 / +23.7 / +12.3 ps    +20.3 / +29.3 / +14.9 ps
port paths, flat, inputs / outputs     +43.3 / +43.0 ps            +32.1 / +63.9 ps
hold, slice / top / flat               +11.3 / +8.4 / +8.9 ps      +14.3 / +7.0 / +10.0 ps
clock, flat SS, registers              336.9 to 390.8 ps, skew     350.4 to 401.5 ps, skew
                                       53.8 ps                     51.1 ps
port register skew (bound)             24.1 ps (50.9)              34.9 ps (45.2)
drop, top / slice                      1.76% / 0.31%               1.32% / 0.38%
standard-cell power, TT, workload      49.64 mW                    57.83 mW
power ratios idle / one slice          3.1% / 27.1%                2.8% / 27.0%
leakage TT / SS: slice, top, block     4.84 / 53.8, 7.01 / 88.2,   5.75 / 62.8, 7.83 / 96.9,
(uW)                                   26.4 / 303.6                30.8 / 348.4
LVT share, slice / top                 13.8% / 2.9%                16.3% / 4.0%
placed cells, slice / top              17,757 / 31,120             18,460 / 31,234
=====================================  ==========================  ==========================

The faster top's hold at sign-off, +7.0 ps, is below release 2.0's +7.5 ps:
scan_in[70] into slice 3's chain in scan shift at FF, a scan input that the
fix stage's extra input margin (stream and operation inputs) does not cover.
Release 2.0's leakage, from its layouts: TT / SS slice 6.31 / 67.5, top 7.84 /
95.6, block 33.0 / 365.2 uW (base); slice 7.86 / 82.2, top 9.98 / 116.6, block
41.4 / 445.3 uW (faster). Own checks on both grades pass: flat timing, clock
tree, gating and Vt shares, scan shift through all 80 chains (0 failed),
four-state reset on RTL and netlists, BIST time-out with its planted fault and
mutants, spare check with its faults, power ratios, view comparison with its
faults, target check.

Layouts
-------

.. image:: vdsp_top_routed.png
   :width: 800

.. image:: vdsp_top_1106_routed.png
   :width: 800
