release_1_4
===========

Release 1.4 is commit 7d63405 (tag ``v1.4``): release 1.3 with ECO 2
(``vdsp_top_eco2``). From a fresh clone of it, with ``build/`` a link to an
empty folder, ``make signoff`` ran once, 4 threads a tool. It rebuilt both
levels of release 1.3 and signed them off, ran the project's checks, the
spare check and the hand-off views, and then built ECO 2 on the rebuilt top,
compared its GDS with the release's layer by layer, signed it off and ran the
project's checks on it with the two planted faults of the ECO.

==============================================  ========  ==================================
step                                            time      verdict
==============================================  ========  ==================================
``make signoff``                                96.3 min  exit 0
sign-off of vdsp_slice, within it                         SIGNOFF PASS, 28 checks passed
sign-off of vdsp_top, within it                           SIGNOFF OPEN, 28 passed, control
                                                          mutants open
sign-off of ECO 2 (vdsp_top-eco2), within it              SIGNOFF OPEN, 29 passed (frozen 7
                                                          of 7, goals 7 of 7), control
                                                          mutants open
layer comparison of ECO 2 with release 1.3                13 layers differ, 0 base layers
project checks of release 1.3 and of ECO 2,               all pass
power ratios, hand-off views of both, their
comparison, and the planted faults
==============================================  ========  ==================================

The clone ran while the release runs of release 1.3 went on another clone;
its time is longer than release 1.3's by the ECO's build, sign-off and checks
(about 35 min) and by the shared machine.

Verdict lines
-------------

.. code-block:: text

   SIGNOFF PASS vdsp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN vdsp_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF OPEN vdsp_top-eco2 (not signed off): 29 passed; open: mutants; not applicable: lock, antenna, rebuilt, faults

ECO 2's frozen check and goals on the clone:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 271 s
   PASS  goals        7 of 7 items passed, 0 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 42

In the clone ``lock`` is not applicable, since no lock lies beside it; the
working tree's runs passed it (``signoff/vdsp_top_eco2.txt``).

Rebuilt files
-------------

Release 1.3 came out of the clone of release 1.4 byte for byte as from the
clone of release 1.3, and ECO 2's files as in the working build:

==================================  ==============  ==============  ==============
file (first 12 digits of SHA-256)   release 1.3     working build   release 1.4
                                    clone                           clone
==================================  ==============  ==============  ==============
vdsp_slice/6_final.def              9378f0e60a3a    9378f0e60a3a    9378f0e60a3a
vdsp_slice/6_final.gds              3f38f7d7d5bc    3f38f7d7d5bc    3f38f7d7d5bc
vdsp_top/1_synth.v                  5f3cc043df38    5f3cc043df38    5f3cc043df38
vdsp_top/6_final.def                28e423fc9c39    28e423fc9c39    28e423fc9c39
vdsp_top/6_final.v                  6fcf278d7a6c    6fcf278d7a6c    6fcf278d7a6c
vdsp_top/6_final.gds                24c44b5ae26a    24c44b5ae26a    24c44b5ae26a
vdsp_top/views/vdsp_top_ff.lib      285eda76502e    285eda76502e    285eda76502e
vdsp_top_eco/1_synth.v                              82bd8c7e3093    82bd8c7e3093
vdsp_top_eco/cones.txt                              898ba6d9549d    898ba6d9549d
vdsp_top_eco/plan.txt                               91fca2b22ae5    91fca2b22ae5
vdsp_top_eco/6_final.def                            04b18aad5ea6    04b18aad5ea6
vdsp_top_eco/6_final.v                              098c3af19b5c    098c3af19b5c
vdsp_top_eco/6_final.gds                            c25b57f3d43e    c25b57f3d43e
vdsp_top_eco/layers.txt                             754b5f123ede    754b5f123ede
vdsp_top_eco/views/vdsp_top_ff.lib                  cb9a219a7986    cb9a219a7986
==================================  ==============  ==============  ==============

The ECO's LEF equals the release's (553d7cf34064), since no pin changed.

Open at the release
-------------------

The top's control-logic mutants, 13 of 20 (65%, at least 70%), in release 1.3
and in ECO 2 alike, listed in ``signoff/pending``. The block is not signed
off, and no release run (``--release``) of ECO 2 was made, since it would fail
on that item as the top's does.
