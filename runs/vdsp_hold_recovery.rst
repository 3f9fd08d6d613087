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
====================================================  ======================================================

After
-----

``make [GRADE=1106] hold-classes`` on the final layouts of the working build
(commit 28a3c86's flow), base grade:

.. code-block:: text

   level  class                                        buffers   pins  ps/pin  area um2   dyn uW  leak nW  skew ps  slack ps one leaf    binds
   top    data: ingress and port registers                1400    503    39.1     116.2     55.8   150.72    254.7      32.8       0%  func ff 1400
   top    data: into the slices                             31     15    31.5       2.5      0.0     5.02    279.3      34.0       0%  shift ff 31
   top    data: other (u_axis_out)                         126     95    21.0      10.0     10.3    10.61     46.3      33.0       0%  func ff 126
   top    data: other (u_op_queue)                           5      5    11.9       0.4      0.0     0.67     35.6      39.3       0%  func ff 5
   top    data: other (u_vbuf)                             904    419    34.6      70.5    111.8    73.25     51.6      37.9       0%  func ff 904
   top    data: out of the slices                           47     24    25.5       3.5      1.7     3.69     37.7      47.8       0%  func ff 47
   top    scan: inside a chain                            1184   1016    19.5      96.2     14.7   121.06     36.6      25.4       0%  func ff 1179/shift ff 5
   slice  all                                              941                     75.0    154.1   110.17
   top    all                                             3740                    302.8    194.6   371.09

Faster grade:

.. code-block:: text

   top    data: ingress and port registers                1711    631    36.8     137.6     71.3   176.28    248.1      38.8       0%  func ff 1711
   top    data: other (u_axis_out)                          88     79    16.2       6.6      5.9     6.83     42.6      34.0       0%  func ff 88
   top    data: other (u_op_queue)                          72     68    12.7       5.4      0.8     8.40     45.0      37.3       0%  func ff 72
   top    data: other (u_vbuf)                             890    443    31.6      67.5    126.5    68.32     56.3      39.6       0%  func ff 890
   top    scan: inside a chain                            1715   1386    20.2     138.6     22.1   175.29     35.2      27.3       0%  func ff 1713/shift ff 2
   slice  all                                             1005                     79.9    208.2   114.05
   top    all                                             4556                    361.9    227.4   446.06

The slices were not changed in their hold: their classes are as in release 2.0.
The scan class fell by 73% and 55%, the operation queue and the slice
crossings by 80 to 99%, and the ingress by 53% at the base grade but not at
the faster one (1,604 to 1,711), so the faster grade's goal of at most 3,407
is missed. At the faster grade the tree stage's 60 ps enable goal delays the
clock of the gated input registers that it pads, which asks for more hold on
their inputs; that change was not separated from the others in this session.
The buffer macros' write data stay padded (747 to 904, 1,162 to 890), with a
median skew of 52 and 56 ps from the write data registers to the macros' clock
pins.

Whole sign-off runs (``--record``) and the project's checks on these layouts:

=====================================  ==========================  ==========================
figure                                 base grade                  faster grade
=====================================  ==========================  ==========================
sign-off verdict, slice / top          PASS / OPEN (mutants)       PASS / FAIL (port register skew)
setup, slice / top / flat              +21.3 / +34.0 / +15.0 ps    +20.3 / +28.0 ps / +14.9 ps
port paths, flat, inputs / outputs     +51.9 / +55.1 ps            +32.8 / +60.4 ps
hold, slice / top / flat               +11.3 / +7.5 / +6.1 ps      +14.3 / +10.2 / +7.0 ps
clock, flat SS, registers              385.7 to 435.4 ps, skew     369.1 to 436.8 ps, skew
                                       49.7 ps                     67.7 ps
port register skew (bound)             19.3 ps (50.9)              47.6 ps (45.2)
drop, top / slice                      1.76% / 0.31%               1.32% / 0.38%
standard-cell power, TT, workload      49.62 mW                    57.84 mW
power ratios idle / one slice          3.1% / 27.1%                2.8% / 27.0%
leakage TT / SS: slice, top, block     4.84 / 53.8, 6.84 / 86.7,   5.75 / 62.8, 7.64 / 95.4,
(uW)                                   26.2 / 302.1                30.7 / 346.9
LVT share, slice / top                 13.8% / 2.6%                16.3% / 3.4%
cells, slice / top (no taps, fill)     17,761 / 30,738             18,464 / 31,696
=====================================  ==========================  ==========================

Release 2.0's leakage, from its layouts: TT / SS slice 6.31 / 67.5, top 7.84 /
95.6, block 33.0 / 365.2 uW (base); slice 7.86 / 82.2, top 9.98 / 116.6, block
41.4 / 445.3 uW (faster). Own checks on both grades pass: flat timing, clock
tree, gating and Vt shares, scan shift through all 80 chains (0 failed),
four-state reset on RTL and netlists, BIST time-out with its planted fault and
mutants, spare check with its faults, power ratios, view comparison with its
faults, target check.

Next attempt, in a copy
-----------------------

After the runs above, the faster grade's top was laid out once more in a copy
of the flow of commit 3de47a6 outside the repository, with one change: the
delay buffer ahead of an input-enabled clock gate at the faster grade is a
BUFx4f_ASAP7_75t_L instead of the tree's BUFx2_ASAP7_75t_R, about half the
delay. ``signoff run --only clocks`` passed (16 of 16; port register skew
30.2 ps of 45.2), and flat timing passed with inputs +35.2 ps, outputs
+46.3 ps, setup +14.9 ps and hold +9.4 ps (shift, FF); the top had 4,458
hold buffers. The change is not in the flow, and the whole sign-off run and
the project's other checks of that layout were not run.

Layouts
-------

.. image:: vdsp_top_routed.png
   :width: 800

.. image:: vdsp_top_1106_routed.png
   :width: 800
