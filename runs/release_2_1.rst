release_2_1
===========

Release 2.1 is commit c4fca2b (tag ``v2.1``): the top's hold padding and the
base grade's clock tree recovered at their causes and leakage recovered at
both grades (``vdsp_hold_recovery``), on the flow of commit 850e726, with the
testbench and both grades' limits as locked in release 2.0.

From a fresh clone of c4fca2b, with ``build/`` a link to an empty folder, 4
threads a tool, ``make signoff`` ran once, then ``signoff run --release`` on
each level of each grade, the two levels of a grade side by side (2026-12-27,
09:43 to 12:20 UTC):

==============================================  =========  ======================================
step                                            time       verdict
==============================================  =========  ======================================
``make signoff``, both grades                   118.3 min  exit 0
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
``signoff run --release``, vdsp_slice           8.8 min    SIGNOFF PASS, 28 checks passed
``signoff run --release``, vdsp_top             18.4 min   SIGNOFF FAIL on the control mutants
                                                           alone, 28 passed, record 27 of 27
``signoff run --release``, vdsp_slice-1106      9.5 min    SIGNOFF PASS, 28 checks passed
``signoff run --release``, vdsp_top-1106        20.1 min   SIGNOFF FAIL on the control mutants
                                                           alone, 28 passed, record 27 of 27
==============================================  =========  ======================================

A release allows no open item, so the tops' ``--release`` runs fail on the
control-logic mutants that their whole runs list as open (13 of 20, 65%, bar
70%; ``signoff/pending``). Every run of the tops, in the clone and in the
working tree, leaves the same seven control survivors (91, 94, 95, 96, 99, 101,
107) and the same two of the other draw (18, 20). No compiled bench of the
clone crashed, so the runner built none twice; only the stand-in benches of
``make bench-crash-fault`` crashed, as that check plants.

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
working tree the whole runs of the tops at this commit's layouts passed
``lock`` (``signoff/vdsp_top.txt``, ``signoff/vdsp_top_1106.txt``), as did
those of the slices, whose layouts are unchanged since commit f16fac9. The
figures of the clone's whole runs (setup and hold at every corner and mode,
drop, cells, mutant shares, 92 of the slices' and 124 of the tops') equal
those of the working tree's recorded runs to the last digit, but for the RTL
simulation's run time: setup +21.3, +23.7, +20.3, +29.3 ps and hold +11.3,
+8.4, +14.3, +7.0 ps for vdsp_slice, vdsp_top, vdsp_slice-1106 and
vdsp_top-1106; drop 0.31%, 1.76%, 0.38%, 1.32%.

Rebuilt files
-------------

Every file that the clone built in its four level folders and in
``build/handoff`` (248 files, logs and stamps left out) equals the working
build's byte for byte, GDS, Liberty, SPEF and SDC of both grades among them.
The main ones:

========================================  ==============  ==============
file (first 12 digits of SHA-256)         working build   clone of v2.1
========================================  ==============  ==============
vdsp_slice/1_synth.v                      6746d7adcac0    6746d7adcac0
vdsp_slice/6_final.def                    2d9a3fc88243    2d9a3fc88243
vdsp_slice/6_final.v                      192648c5d3a1    192648c5d3a1
vdsp_slice/6_final.gds                    903349b08579    903349b08579
vdsp_slice/views/vdsp_slice_ff.lib        fb6ead9799b5    fb6ead9799b5
vdsp_slice/views/vdsp_slice_ss.lib        8b2e76bbd291    8b2e76bbd291
vdsp_slice/views/vdsp_slice.lef           765931e443c2    765931e443c2
vdsp_top/1_synth.v                        82bd8c7e3093    82bd8c7e3093
vdsp_top/6_final.def                      69048f4b7ada    69048f4b7ada
vdsp_top/6_final.v                        e387a08fec29    e387a08fec29
vdsp_top/6_final.gds                      69ef7a157a59    69ef7a157a59
vdsp_top/views/vdsp_top_ff.lib            e5e0eb22b6db    e5e0eb22b6db
vdsp_top/views/vdsp_top_ss.lib            a861e8a1fd8a    a861e8a1fd8a
vdsp_top/views/vdsp_top.lef               553d7cf34064    553d7cf34064
vdsp_slice_1106/1_synth.v                 6746d7adcac0    6746d7adcac0
vdsp_slice_1106/6_final.def               e508fb69dff9    e508fb69dff9
vdsp_slice_1106/6_final.v                 d1e60fa115ed    d1e60fa115ed
vdsp_slice_1106/6_final.gds               48b4d0b46b22    48b4d0b46b22
vdsp_slice_1106/views/vdsp_slice_ff.lib   9f4e903a1f4c    9f4e903a1f4c
vdsp_slice_1106/views/vdsp_slice_ss.lib   ba8a45174423    ba8a45174423
vdsp_slice_1106/views/vdsp_slice.lef      765931e443c2    765931e443c2
vdsp_top_1106/1_synth.v                   82bd8c7e3093    82bd8c7e3093
vdsp_top_1106/6_final.def                 a4cc47dae34f    a4cc47dae34f
vdsp_top_1106/6_final.v                   a6c3a5259a3b    a6c3a5259a3b
vdsp_top_1106/6_final.gds                 45f2d1823d1e    45f2d1823d1e
vdsp_top_1106/views/vdsp_top_ff.lib       76e74e0809f6    76e74e0809f6
vdsp_top_1106/views/vdsp_top_ss.lib       ac81846dc8bc    ac81846dc8bc
vdsp_top_1106/views/vdsp_top.lef          553d7cf34064    553d7cf34064
========================================  ==============  ==============

The faster grade's ``1_synth.v`` and LEF equal the base grade's, as its
closure asks (the same netlist, outline and pins). Release 2.0 rebuilds from
``v2.0`` (``release_2_0``).
