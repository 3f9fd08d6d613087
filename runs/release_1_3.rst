release_1_3
===========

Release 1.3 is commit 612509f (tag ``v1.3``): BIST_STATUS.slice_timeout in the
RTL, spare cells at both levels, both levels' GDS without time stamps, and the
layouts of commit 93a1d97 closed again (``vdsp_spares``). From a fresh clone
of it, with ``build/`` a link to an empty folder, ``make signoff`` ran once, 4
threads a tool, and then ``signoff run --release`` on each level.

==============================================  ========  ==================================
step                                            time      verdict
==============================================  ========  ==================================
``make signoff``                                61.1 min  exit 0
sign-off of vdsp_slice, within it                         SIGNOFF PASS, 28 checks passed
sign-off of vdsp_top, within it                           SIGNOFF OPEN, 28 passed, control
                                                          mutants open
project checks, spare check and its faults,               all pass
power ratios, hand-off views, their
comparison and its planted faults
``signoff run --release``, vdsp_slice           4.9 min   SIGNOFF PASS, 28 checks passed
``signoff run --release``, vdsp_top             14.9 min  SIGNOFF FAIL, 28 passed, control
                                                          mutants failed, since a release
                                                          allows no open item
==============================================  ========  ==================================

A first clone of commit 93a1d97 failed the top's ``record`` check, since
``runs/signoff.csv`` then held release 1.1's figures and the top's synthesis
has grown with BIST_STATUS.slice_timeout (19,642 cells, recorded 18,780 within
376). The figures of the working tree's runs were committed (612509f), the tag
moved there, and the clone above was made from it. The release runs were made
on the clone's build after its ``make signoff``, while the clone of release
1.4 was in its own checks.

Verdict lines
-------------

.. code-block:: text

   SIGNOFF PASS vdsp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN vdsp_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS vdsp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults    (--release)
   SIGNOFF FAIL vdsp_top (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults    (--release)

In the clone ``lock`` is not applicable, since no lock lies beside it; the
working tree's runs passed it (``signoff/vdsp_slice.txt``,
``signoff/vdsp_top.txt``).

Rebuilt files
-------------

Every built file of the clone equals the working build's byte for byte, the
top's GDS among them, which release 1.1 and 1.2 could not repeat:

=====================================  ==============  ==============
file (first 12 digits of SHA-256)      working build   clone of v1.3
=====================================  ==============  ==============
vdsp_slice/6_final.def                 9378f0e60a3a    9378f0e60a3a
vdsp_slice/6_final.v                   a97732fc0d83    a97732fc0d83
vdsp_slice/6_final.gds                 3f38f7d7d5bc    3f38f7d7d5bc
vdsp_slice/views/vdsp_slice.lef        765931e443c2    765931e443c2
vdsp_slice/views/vdsp_slice_ss.lib     f7ed797d1bfa    f7ed797d1bfa
vdsp_top/1_synth.v                     5f3cc043df38    5f3cc043df38
vdsp_top/6_final.def                   28e423fc9c39    28e423fc9c39
vdsp_top/6_final.v                     6fcf278d7a6c    6fcf278d7a6c
vdsp_top/6_final.gds                   24c44b5ae26a    24c44b5ae26a
vdsp_top/views/vdsp_top.lef            553d7cf34064    553d7cf34064
vdsp_top/views/vdsp_top_ff.lib         285eda76502e    285eda76502e
=====================================  ==============  ==============

Power ratios
------------

.. code-block:: text

   workload         49.92     31.19     81.11     83.5%       16.3%     896          100.0%
   one_slice        13.48     10.67     24.14     20.4%        0.0%     432          100.0%
   idle              1.45      4.80      6.25      0.0%        0.0%    2949          100.0%
   ratio idle/workload: standard cells 0.029 (at most 0.15), with SRAMs 0.077 (estimate)
   ratio one_slice/workload: standard cells 0.270 (at most 0.40), with SRAMs 0.298 (estimate)

Open at the release
-------------------

The top's control-logic mutants, 13 of 20 (65%, at least 70%), listed in
``signoff/pending``. The block is not signed off.
