Runs
====

Each row is a run that decided something about the layout, and each run has a
record of its own beside this table. Slacks are in ps and are positive where
every path meets its check. Unless the stage says otherwise they are those of
the sign-off run, setup at SS and hold at the worst corner, on extracted wires.
Overflow is that of global routing, and DRC counts the router's violations and
the markers of the deck that sign-off judges (stale where the GDS was not that
of the run). Cell area leaves out the taps and
the fill, and the utilization counts cells, taps and banks over the core.

==================  ======================  ========  ========  =============  ========  =======  ===============
run                 stage reached           WNS (ps)  TNS (ps)  hold WNS (ps)  overflow  DRC      cell area (um2)
==================  ======================  ========  ========  =============  ========  =======  ===============
vdsp_slice_place_1  detailed placement      +16       0         -6             not run   not run  2,263
vdsp_top_place_1    detailed placement      +4        0         -6             not run   not run  4,101
vdsp_slice_cts_rvt  clock tree, estimates   +18       0         -68            not run   not run  2,384
vdsp_slice_route_a  sign-off                +34       0         +7             0         0        2,418 (50.7%)
vdsp_slice_route_b  sign-off, layout part   +36       0         +10            0         stale    2,421 (50.8%)
vdsp_slice_route_c  sign-off                +37       0         +15            0         0        2,473 (51.5%)
vdsp_top_cts_trunk  routing, extracted      -3        -3        -130           0         0        5,498
vdsp_top_route_a    sign-off                -1        -1        +10            0         0        5,089 (109.8%)
vdsp_top_route_b    sign-off                +13       0         +9             0         0        5,129 (109.9%)
vdsp_slice_port_tb  sign-off, new bench     +37       0         +15            0         0        2,473 (51.5%)
vdsp_outline_53     sign-off, slice         +47       0         +13            19 (1)    0        2,474 (56.1%)
vdsp_outline_53     sign-off, top           +5        0         +6             23 (1)    0        5,093
vdsp_slice_bench    sign-off, own bench     +47       0         +13            19 (1)    0        2,474 (56.1%)
release_1_0         sign-off, both levels   +47, +5   0         +13, +6        19, 23    0        2,474, 5,093
vdsp_top_ingress    sign-off, top           +31       0         +9             34 (1)    0        5,123
release_1_1         sign-off, both levels   +47, +31  0         +13, +9        19, 34    0        2,474, 5,123
vdsp_top_eco1       sign-off, ECO 1         +31       0         +10            (2)       0        5,127
vdsp_spares         sign-off, both levels   +49, +49  0         +11, +5        20, 71    0        2,488, 5,187
release_1_3         sign-off, both levels   +49, +49  0         +11, +5        20, 71    0        2,488, 5,187
vdsp_top_eco2       sign-off, ECO 2         +48       0         +5             (3)       0        5,187
vdsp_grade_1106     sign-off, base grade    +49, +46  0         +11, +4        20, 22    0        2,488, 5,380
vdsp_grade_1106     sign-off, 1105.92 MHz   +25, +31  0         +14, +8        18, 1     0        2,579, 5,197
release_2_0         sign-off, base grade    +49, +46  0         +11, +4        20, 22    0        2,488, 5,380
release_2_0         sign-off, 1105.92 MHz   +25, +31  0         +14, +8        18, 1     0        2,579, 5,197
vdsp_hold_recovery  sign-off, base grade    +21, +34  0         +11, +7        (4)       0        2,488, 4,970
vdsp_hold_recovery  sign-off, 1105.92 MHz   +20, +28  0         +14, +10       (4)       0 (5)    2,579, 5,043
vdsp_hold_recovery  sign-off, base grade,   +21, +24  0         +11, +8        (4)       0        2,488, 4,998
(6)                 LVT trunk, trims
vdsp_hold_recovery  sign-off, 1105.92 MHz,  +20, +29  0         +14, +7        (4)       0        2,579, 5,012
(6)                 enable pad, trims
release_2_1         sign-off, base grade    +21, +24  0         +11, +8        (4)       0        2,488, 4,998
release_2_1         sign-off, 1105.92 MHz   +20, +29  0         +14, +7        (4)       0        2,579, 5,012
vdsp_csr_request    sign-off, base grade    +21, +31  0         +11, +7        (4)       0        2,488, 5,040
(7)
vdsp_csr_request    sign-off, 1105.92 MHz   +20, +26  0         +14, +10       (4)       0        2,579, 5,099
==================  ======================  ========  ========  =============  ========  =======  ===============

(1) gcell edges one track over after the last incremental global route of the
repair rounds, at macro edges and bank pins (``vdsp_top_ingress`` says where);
detailed routing left no violation. (2) an incremental route of the 65 nets
that the ECO touched, with no overflow reported. (3) the same for the 41 nets of ECO 2. The utilization of
``vdsp_outline_53`` and later counts cells without taps and banks over the
core, as the target check does. (4) not read for these layouts; detailed
routing ended clean at both levels (sign-off routing and drc pass). (5) the
faster top's run ends SIGNOFF FAIL on its clocks item (port register skew
47.6 ps of 45.2), with every other item but the control mutants passed.
(6) the layouts of the flow of commit 850e726: the base grade's trunk and
slice taps LVT, slices balanced with trims, a half-delay buffer ahead of the
faster grade's input-enabled clock gates, and 7 ps more hold asked of the
inputs in the fix stage's last repairs; both tops SIGNOFF OPEN on the control
mutants alone, with the slices' runs of the rows above (their layouts are
unchanged).
(7) the register port's held request, both tops laid out again with release
2.1's flow; the base top's first layout failed sign-off's clocks item (two
registers at 62.1 ps of clock slew at TT, bound 60), and the slew stage of
commit cf8c661 moved them to a nearer leaf; both tops then SIGNOFF OPEN on
the control mutants alone, the slices as in release 2.1.

The last whole sign-off runs in the working tree are those of release 2.2:
the slices on the flow of commit 28a3c86 (SIGNOFF PASS, layouts byte for byte
those of release 2.1) and the tops on that of commit cf8c661 (SIGNOFF OPEN
with 28 checks passed and their control-logic mutants open), recorded in
``vdsp_csr_request`` (``signoff/vdsp_slice.txt``, ``signoff/vdsp_top.txt``,
``signoff/vdsp_slice_1106.txt``, ``signoff/vdsp_top_1106.txt``). Those of
release 2.1 are recorded in ``vdsp_hold_recovery``; before them the faster
top of commit 28a3c86's flow ended SIGNOFF FAIL on its port register skew. Those of
release 2.0 (commit c4587af) are recorded in ``vdsp_grade_1106``. Before them,
ECO 2 on release 1.3 at commit cb84cba ended SIGNOFF OPEN with 29 checks passed,
frozen and goals among them (``signoff/vdsp_top_eco2.txt``). The excerpts come
from runs in the working tree, where ``lock`` compares the locked limits.
``signoff.csv`` holds the figures of these runs, written with ``--record``.
``release_2_2`` records the base grade's part of ``make signoff`` on a fresh
clone of release 2.2 (commit b938b96), where every file it built equals the
working build's; the faster grade's part had not ended. ``release_2_1``
records ``make signoff`` of both grades and the four release runs on a fresh
clone of release 2.1 (commit c4fca2b), where every built file equals the
working build's. ``vdsp_grade_1106`` records the faster grade and
the base grade's new layouts of release 2.0, and ``release_2_0`` ``make signoff`` of both grades and the
four release runs on a fresh clone of it (commit a7f542d), where every built
file equals the working build's.
``vdsp_spares`` records the spare cells and the closure of release 1.3,
``release_1_3`` ``make signoff`` and the release runs on a fresh clone of its
commit, ``vdsp_top_eco2`` ECO 2 on the spares of release 1.3 (its figures are
also in ``signoff.csv``), and ``release_1_4`` ``make signoff`` on a fresh clone
of release 1.4. ``release_1_1`` records the release runs of commit 1ae904b,
``vdsp_top_eco1`` ECO 1 and ``release_1_2`` ``make signoff`` on a fresh clone
of commit 26607c1 with ECO 1. ``vdsp_top_bist_timeout`` records the test of
the BIST time-out and the outcome of each surviving mutant, ``release_1_0``
the release runs of commit 642186e, ``vdsp_slice_bench`` the slice's own
testbench, ``vdsp_handoff_views`` the comparison of the hand-off views with
the layouts, and ``vdsp_top_views`` the first build of the top's views.
``signoff_clean`` records ``make signoff`` on a fresh clone at commit abcc5db.
