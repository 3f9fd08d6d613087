release_1_0
===========

Release 1.0 is commit 642186e (tag ``v1.0``). From a fresh clone of it, with
``build/`` a link to an empty folder, ``make signoff`` ran once and then
``signoff run CONFIG --release`` on each level, each with an ``--out`` of its
own, 4 threads a tool.

==============================================  ========  ==================================
step                                            time      verdict
==============================================  ========  ==================================
``make signoff``                                60.4 min  exit 0
sign-off of vdsp_slice, within it                         SIGNOFF PASS, 28 checks passed
sign-off of vdsp_top, within it                           SIGNOFF OPEN, 28 passed, control
                                                          mutants open
project checks, power ratios, hand-off views,             all pass
their comparison and its planted faults
slice: ``signoff run --release``                5.0 min   SIGNOFF PASS, 28 checks passed
top: ``signoff run --release``                  17.8 min  SIGNOFF FAIL, 28 passed, control
                                                          mutants failed
==============================================  ========  ==================================

At a release an open item counts as failed, so the top's release run fails on
the one item that its ordinary run lists as open. The slice passes the release
bars on its own testbench.

In the clone ``lock`` is not applicable, since no lock lies beside it, so each
level counts one check less than in the working tree, where the lock check
passes. The ``record`` check passed at both levels: every main figure lies
within 2% of ``runs/signoff.csv``.

Verdict lines
-------------

.. code-block:: text

   make signoff:
   SIGNOFF PASS vdsp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN vdsp_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff run --release:
   SIGNOFF PASS vdsp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL vdsp_top (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

Figures
-------

Every figure of the README came out the same in the clone. The top's
all-module mutant figure is now 28 of 30 (93.3%), against 27 of 30 in the
earlier runs, because the extended reset run catches a reset synchronizer
stage left without its reset (mutant 23).

=======================================  =====================================
figure                                   release run
=======================================  =====================================
setup WNS, SS: slice, top, flat          +46.5, +4.9, +1.1 ps
hold WNS: slice, top, flat               +13.0, +5.6, +7.1 ps
slice core, die; top die                 6,417, 7,130; 70,057 um2
slice utilization, start and routed      52.86%, 56.07%
clock insertion and skew, flat, SS       427 ps (437 ps at SRAMs), 72 ps
static IR drop, VDD and VSS              top 1.55% and 1.78%, slice 0.30% and
                                         0.32%
power at the workload window             slice 20.19 mW, top 102.1 mW with the
                                         slices and SRAMs (estimates)
power ratios, standard cells             idle 0.031, one slice 0.271
power ratios with SRAMs (estimates)      idle 0.078, one slice 0.298
gating share, SLVT share                 98.4%, 0%
scan                                     80 chains whole, 17,012 flops, flush
                                         and capture with 0 failed
four-state reset run                     0 X samples in RTL and netlist
coverage, lines and branches             slice 100% and 100%, top 99.7% and
                                         99.5%
mutants, all and control                 slice 96.7% and 75%, top 93.3% and
                                         65%
=======================================  =====================================

The drop of each rail at 1.25 times the workload's power is the sum of the two
levels scaled by 1.25, since a static analysis is linear in the current: VDD
(1.55 + 0.30) x 1.25 = 2.31% and VSS (1.78 + 0.32) x 1.25 = 2.62%, against 3%.
These rest on the SRAM power of the specification and are estimates.

Rebuilt files
-------------

The clone's files equal those of the working build byte for byte, but for the
top's GDS, whose stream records its time of writing.

=====================================  ==============  ==============
file (first 12 digits of SHA-256)      working build   clean clone
=====================================  ==============  ==============
vdsp_slice/1_synth.v                   6746d7adcac0    6746d7adcac0
vdsp_slice/6_final.def                 433919081c84    433919081c84
vdsp_slice/6_final.gds                 843824b96eee    843824b96eee
vdsp_slice/views/vdsp_slice.lef        765931e443c2    765931e443c2
vdsp_slice/views/vdsp_slice_ss.lib     69166357a190    69166357a190
vdsp_top/1_synth.v                     598ee25b4607    598ee25b4607
vdsp_top/6_final.def                   1bdc32ebaa41    1bdc32ebaa41
vdsp_top/6_final.v                     87896a662beb    87896a662beb
vdsp_top/views/vdsp_top.lef            553d7cf34064    553d7cf34064
vdsp_top/views/vdsp_top_ff.lib         5e6aaf429e96    5e6aaf429e96
handoff/vdsp_top/vdsp_top.func_ss.sdc  dafc83f1fdde    dafc83f1fdde
=====================================  ==============  ==============

Open at the release
-------------------

The top's control-logic mutants, 13 of 20 (65%, at least 70%), listed with
their seven survivors in ``signoff/pending``. The block is not signed off.
