release_2_0
===========

Release 2.0 is commit a7f542d (tag ``v2.0``): both speed grades from one RTL
and one floorplan, ECO 2's line in the RTL (``vdsp_grade_1106``), and the
compiled-bench runner that builds a crashed bench once more
(``tools/README.rst``, Compiled benches). The tag stood first at commit
8b0d1d0, whose fresh-clone run stopped on a crash of the simulator's compiled
BIST time-out bench (below); it was moved to a7f542d, which differs from
8b0d1d0 only in that runner, the make lines that call it and documents. No
layout input changed, and every built file came out as in the working build.

From a fresh clone of a7f542d, with ``build/`` a link to an empty folder, 4
threads a tool, ``make signoff`` ran once, then ``signoff run --release`` on
each level of each grade (2026-12-26, 21:55 to 00:24 UTC):

==============================================  =========  ======================================
step                                            time       verdict
==============================================  =========  ======================================
``make signoff``, both grades                   102.4 min  exit 0
sign-off of vdsp_slice, within it                          SIGNOFF PASS, 28 checks passed
sign-off of vdsp_top, within it                            SIGNOFF OPEN, 28 passed, control
                                                           mutants open
sign-off of vdsp_slice-1106, within it                     SIGNOFF PASS, 28 checks passed
sign-off of vdsp_top-1106, within it                       SIGNOFF OPEN, 28 passed, control
                                                           mutants open
project checks of both grades (target check,               all pass; each planted fault fails
scan shift, four-state reset, BIST time-out
with its fault and mutants, port report,
spare check, flat timing, clock tree, gating
and Vt shares, power ratios, hand-off views
and their comparison), grade check, crash rule
of the bench runner
``signoff run --release``, vdsp_slice           5.4 min    SIGNOFF PASS, 28 checks passed
``signoff run --release``, vdsp_top             17.0 min   SIGNOFF FAIL on the control mutants
                                                           alone, 28 passed, record 27 of 27
``signoff run --release``, vdsp_slice-1106      6.1 min    SIGNOFF PASS, 28 checks passed
``signoff run --release``, vdsp_top-1106        17.9 min   SIGNOFF FAIL on the control mutants
                                                           alone, 28 passed, record 27 of 27
==============================================  =========  ======================================

A release allows no open item, so the tops' ``--release`` runs fail on the
control-logic mutants that their whole runs list as open (13 of 20, 65%, bar
70%; ``signoff/pending``). Every run of the tops, in the clone and in the
working tree, leaves the same seven control survivors (91, 94, 95, 96, 99, 101,
107) and the same two of the other draw (18, 20; 28 of 30 caught). No BIST
time-out bench of the clone crashed, so the runner built none twice.

Verdict lines
-------------

.. code-block:: text

   SIGNOFF PASS vdsp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN vdsp_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS vdsp_slice-1106: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN vdsp_top-1106 (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS vdsp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults    (--release)
   SIGNOFF FAIL vdsp_top (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults    (--release)
   SIGNOFF PASS vdsp_slice-1106: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults    (--release)
   SIGNOFF FAIL vdsp_top-1106 (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults    (--release)

In the clone ``lock`` is not applicable, since no lock lies beside it. In the
working tree ``signoff lock`` passes at this commit (LOCK PASS: tb/ equals the
locked testbench, no pending row off the locked list), and the whole runs of
all four configurations passed it (``signoff/*.txt``). The figures of the
clone's whole runs (setup and hold at every corner and mode, drop, cells,
mutant shares) equal those of the working tree's recorded runs to the last
digit: setup +48.8, +46.1, +25.1, +30.6 ps and hold +11.3, +4.3, +14.3, +7.5 ps
for vdsp_slice, vdsp_top, vdsp_slice-1106 and vdsp_top-1106; drop 0.31%, 1.76%,
0.38%, 1.33%.

Rebuilt files
-------------

Every file that the clone built in its four level folders and in
``build/handoff`` (248 files, logs and stamps left out) equals the working
build's byte for byte, GDS, Liberty, SPEF and SDC of both grades among them.
The main ones:

========================================  ==============  ==============
file (first 12 digits of SHA-256)         working build   clone of v2.0
========================================  ==============  ==============
vdsp_slice/1_synth.v                      6746d7adcac0    6746d7adcac0
vdsp_slice/6_final.def                    9378f0e60a3a    9378f0e60a3a
vdsp_slice/6_final.v                      a97732fc0d83    a97732fc0d83
vdsp_slice/6_final.gds                    3f38f7d7d5bc    3f38f7d7d5bc
vdsp_slice/views/vdsp_slice_ff.lib        d40d8696e80b    d40d8696e80b
vdsp_slice/views/vdsp_slice_ss.lib        f7ed797d1bfa    f7ed797d1bfa
vdsp_slice/views/vdsp_slice.lef           765931e443c2    765931e443c2
vdsp_top/1_synth.v                        82bd8c7e3093    82bd8c7e3093
vdsp_top/6_final.def                      1d4323db7bd6    1d4323db7bd6
vdsp_top/6_final.v                        116f7ab46677    116f7ab46677
vdsp_top/6_final.gds                      12b35ce9e9c8    12b35ce9e9c8
vdsp_top/views/vdsp_top_ff.lib            ce8e78cbb8eb    ce8e78cbb8eb
vdsp_top/views/vdsp_top_ss.lib            76401f2ff75f    76401f2ff75f
vdsp_top/views/vdsp_top.lef               553d7cf34064    553d7cf34064
vdsp_slice_1106/1_synth.v                 6746d7adcac0    6746d7adcac0
vdsp_slice_1106/6_final.def               c14f8ad4aaff    c14f8ad4aaff
vdsp_slice_1106/6_final.v                 e688a5067548    e688a5067548
vdsp_slice_1106/6_final.gds               0df43430f050    0df43430f050
vdsp_slice_1106/views/vdsp_slice_ff.lib   53aba74097f5    53aba74097f5
vdsp_slice_1106/views/vdsp_slice_ss.lib   cf46d93b3d1a    cf46d93b3d1a
vdsp_slice_1106/views/vdsp_slice.lef      765931e443c2    765931e443c2
vdsp_top_1106/1_synth.v                   82bd8c7e3093    82bd8c7e3093
vdsp_top_1106/6_final.def                 2f9dc3fc2020    2f9dc3fc2020
vdsp_top_1106/6_final.v                   b942091af561    b942091af561
vdsp_top_1106/6_final.gds                 3eae49c749a1    3eae49c749a1
vdsp_top_1106/views/vdsp_top_ff.lib       50d79fb24733    50d79fb24733
vdsp_top_1106/views/vdsp_top_ss.lib       a3dd738140d3    a3dd738140d3
vdsp_top_1106/views/vdsp_top.lef          553d7cf34064    553d7cf34064
========================================  ==============  ==============

The faster grade's ``1_synth.v`` and LEF equal the base grade's, as its
closure asks (the same netlist, outline and pins).

Earlier tries
-------------

Two fresh clones of 8b0d1d0 did not finish:

* The first stopped after 11.0 min: the top's sign-off found files in its
  folder that it had not written, left by a run of an earlier clone that had
  been stopped without its sign-off process. Not a result of the design.
* The second rebuilt the base grade byte for byte and signed it off (slice
  PASS, top OPEN, as above), then stopped after 28.9 min with exit 2: the
  compiled BIST time-out bench on the final netlists ended with a segmentation
  fault 13 s into its run, before its log had a line. Its generated C++ equals
  that of benches that pass; the simulator's compiler gives a different binary
  at each build of the same files (twelve later builds, 528.5 to 556.1 MB, all
  passed), and this one binary crashed in each of three runs. The base grade's
  ``--release`` runs were made on that build (slice PASS, top FAIL on the
  control mutants alone); the faster grade was not built.

The runner now builds a bench once more after SIGSEGV or SIGBUS and prints the
crash with the binary's digest; a second crash is the result, and ``make
bench-crash-fault`` shows both cases on stand-in benches and fails with a
runner that does not build again.
