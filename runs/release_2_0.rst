release_2_0
===========

Release 2.0 is commit 8b0d1d0 (tag ``v2.0``): both speed grades, ECO 2's line in
the RTL (``vdsp_grade_1106``). The fresh-clone run of ``make signoff`` did not
complete in this session, so release 2.0 is not yet verified from a clean
build. This record gives what ran.

Runs
----

A fresh clone of the tag, with ``build/`` a link to an empty folder, 4 threads a
tool:

==================================  ========  =============================================
step                                time      verdict
==================================  ========  =============================================
``make signoff``, first try         11.0 min  stopped: the top's sign-off found files in
                                              its folder that it had not written, left by
                                              a run of an earlier clone that had been
                                              stopped without its sign-off process; not a
                                              result of the design
``make signoff``, second try        28.9 min  exit 2: the base grade was built and signed
                                              off, then the BIST time-out run on the final
                                              netlists crashed (below)
sign-off of vdsp_slice, within it             SIGNOFF PASS, 28 checks passed
sign-off of vdsp_top, within it               SIGNOFF OPEN, 28 passed, control mutants
                                              open
``signoff run --release``,          5.9 min   SIGNOFF PASS, 28 checks passed
vdsp_slice
``signoff run --release``,          17.0 min  SIGNOFF FAIL on the control mutants alone,
                                              28 checks passed, record 27 of 27 (a
                                              release allows no open item)
vdsp_top
faster grade, project checks,                 not run; the release run of
hand-off views, grade check                   vdsp_slice-1106 that followed failed on
                                              the missing build and is no result
==================================  ========  =============================================

The crash
---------

``make bist-fault-sim`` builds the testbench with the final netlists of the top
and the slice in the simulator's two-state compiler and runs the BIST time-out
with two slices held silent. In the clone the bench compiled, then stopped at
once with a segmentation fault and wrote nothing:

.. code-block:: text

   /bin/bash: line 1:  9718 Segmentation fault      build/simchecks/bist_fault_final/obj/bench +test=bist_timeout +period_ns=1.01725
   bist_fault_final: no result in build/simchecks/bist_fault_final/run.log
   bist_fault_final: the BIST time-out run gave fail

Its inputs equal the working build's byte for byte (``simchecks/top.v``,
``simchecks/slice.v`` and the file list), where the same bench passes, but the
two binaries differ in size (546,963,472 against 540,831,760 bytes). The
clone's binary crashes again when run alone, also with an unlimited stack.
The same compile of the same file list, run again by hand in a
folder of its own (``poppy verilate`` with the make target's options, 20 s, a
third binary of 548,990,992 bytes), passed: both silent-slice cases done 16,289
to 16,505 and 16,328 to 16,515 cycles after the start, ``BENCH PASS``, as in the
working build. The binaries that the compiler makes from equal inputs differ
from build to build, and one of them crashed. The check stays a failure of this run; its cause is open.

Rebuilt files
-------------

The base grade's files came out of the clone byte for byte as in the working
build. The clone stopped before the base top's views and before the faster
grade.

==================================  ==============  ==============
file (first 12 digits of SHA-256)   working build   release 2.0
                                                    clone
==================================  ==============  ==============
vdsp_slice/1_synth.v                6746d7adcac0    6746d7adcac0
vdsp_slice/6_final.def              9378f0e60a3a    9378f0e60a3a
vdsp_slice/6_final.v                a97732fc0d83    a97732fc0d83
vdsp_slice/6_final.gds              3f38f7d7d5bc    3f38f7d7d5bc
vdsp_slice/views/vdsp_slice_ff.lib  d40d8696e80b    d40d8696e80b
vdsp_slice/views/vdsp_slice_ss.lib  f7ed797d1bfa    f7ed797d1bfa
vdsp_slice/views/vdsp_slice.lef     765931e443c2    765931e443c2
vdsp_top/1_synth.v                  82bd8c7e3093    82bd8c7e3093
vdsp_top/6_final.def                1d4323db7bd6    1d4323db7bd6
vdsp_top/6_final.v                  116f7ab46677    116f7ab46677
vdsp_top/6_final.gds                12b35ce9e9c8    12b35ce9e9c8
==================================  ==============  ==============

Not done: ``make signoff`` to its end from a fresh clone, the faster grade's
build, sign-off and checks in a clone, and the ``--release`` runs of
vdsp_slice-1106 and vdsp_top-1106. The working build's whole sign-off runs and
checks of both grades stand (``vdsp_grade_1106``).
