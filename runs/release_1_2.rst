release_1_2
===========

Release 1.2 is commit 26607c1 (tag ``v1.2``): release 1.1 with ECO 1
(``vdsp_top_eco1``). From a fresh clone of it, with ``build/`` a link to an
empty folder, ``make signoff`` ran once, 4 threads a tool. It rebuilt both
levels of release 1.1 and signed them off, ran the project's checks and the
hand-off views, and then built ECO 1 on the rebuilt top, signed it off and ran
the project's checks on it.

==============================================  ========  ==================================
step                                            time      verdict
==============================================  ========  ==================================
``make signoff``                                86.4 min  exit 0
sign-off of vdsp_slice, within it                         SIGNOFF PASS, 28 checks passed
sign-off of vdsp_top, within it                           SIGNOFF OPEN, 28 passed, control
                                                          mutants open
sign-off of ECO 1 (vdsp_top-eco1), within it              SIGNOFF OPEN, 29 passed, control
                                                          mutants open
project checks of release 1.1 and of ECO 1,               all pass
power ratios, hand-off views of both, their
comparison and its planted faults
==============================================  ========  ==================================

Verdict lines
-------------

.. code-block:: text

   SIGNOFF PASS vdsp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN vdsp_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF OPEN vdsp_top-eco1 (not signed off): 29 passed; open: mutants; not applicable: lock, antenna, rebuilt, faults

In the clone ``lock`` is not applicable, since no lock lies beside it; the
ECO's run in the working tree passed it (``signoff/vdsp_top_eco1.txt``).

Rebuilt files
-------------

The databases of release 1.1 came out of the clone of release 1.2 byte for byte
as from the clone of release 1.1, and the ECO's as in the working build:

==================================  ==============  ==============  ==============
file (first 12 digits of SHA-256)   release 1.1     working build   release 1.2
                                    clone                           clone
==================================  ==============  ==============  ==============
vdsp_slice/6_final.def              433919081c84    433919081c84    433919081c84
vdsp_slice/6_final.gds              843824b96eee    843824b96eee    843824b96eee
vdsp_top/1_synth.v                  598ee25b4607    598ee25b4607    598ee25b4607
vdsp_top/6_final.def                b5c341775630    b5c341775630    b5c341775630
vdsp_top/6_final.v                  81a552a93a53    81a552a93a53    81a552a93a53
vdsp_top/views/vdsp_top_ff.lib      0c67503a43d2    0c67503a43d2    0c67503a43d2
vdsp_top_eco/1_synth.v                              d25c9e1d15dd    d25c9e1d15dd
vdsp_top_eco/cones.txt                              0811e4c244b8    0811e4c244b8
vdsp_top_eco/6_final.def                            358ca4ccab9d    358ca4ccab9d
vdsp_top_eco/6_final.v                              f5f70fac5299    f5f70fac5299
vdsp_top_eco/views/vdsp_top_ff.lib                  338a433b8fd8    338a433b8fd8
==================================  ==============  ==============  ==============

The ECO's LEF equals the release's (553d7cf34064), since no pin changed.

Open at the release
-------------------

The top's control-logic mutants, 13 of 20 (65%, at least 70%), in release 1.1
and in ECO 1 alike, listed in ``signoff/pending``. The block is not signed off,
and no release run (``--release``) of ECO 1 was made, since it would fail on
that item as the top's does.
