release_1_1
===========

Release 1.1 is commit 1ae904b (tag ``v1.1``). From a fresh clone of it, with
``build/`` a link to an empty folder, ``make signoff`` ran once and then
``signoff run CONFIG --release`` on each level, each with an ``--out`` of its
own, 4 threads a tool. The machine also ran the work on ECO 1 at the same
time, so the times are longer than on an idle machine.

==============================================  ========  ==================================
step                                            time      verdict
==============================================  ========  ==================================
``make signoff``                                61.8 min  exit 0
sign-off of vdsp_slice, within it                         SIGNOFF PASS, 28 checks passed
sign-off of vdsp_top, within it                           SIGNOFF OPEN, 28 passed, control
                                                          mutants open
project checks (BIST time-out runs and                    all pass
mutants included), power ratios, hand-off
views, their comparison and its planted faults
slice: ``signoff run --release``                4.9 min   SIGNOFF PASS, 28 checks passed
top: ``signoff run --release``                  15.4 min  SIGNOFF FAIL, 28 passed, control
                                                          mutants failed
==============================================  ========  ==================================

At a release an open item counts as failed, so the top's release run fails on
the one item that its ordinary run lists as open. In the clone ``lock`` is not
applicable, since no lock lies beside it; in the working tree the lock check
passes (``signoff/vdsp_slice.txt``, ``signoff/vdsp_top.txt``). The ``record``
check passed at both levels: every main figure lies within 2% of
``runs/signoff.csv``.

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

=======================================  =====================================
figure                                   release run
=======================================  =====================================
setup WNS, SS: slice, top, flat          +46.5, +30.9, +21.3 ps
port paths, flat timing, SS              inputs +28.0 ps, outputs +100.2 ps
hold WNS: slice, top, flat               +13.0, +9.3, +10.9 ps
slice core, die; top die                 6,417, 7,130; 70,057 um2
slice utilization, start and routed      52.86%, 56.07%
clock insertion and skew, flat, SS       435 ps (459 ps at SRAMs), 83 ps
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
BIST time-out runs                       pass on RTL, synthesis and routed
                                         netlists; mutants 95 and 100 caught
coverage, lines and branches             slice 100% and 100%, top 99.7% and
                                         99.5%
mutants, all and control                 slice 96.7% and 75%, top 93.3% and
                                         65%
view comparison                          0 faults at both levels; the top's
                                         views pessimistic at the inputs by up
                                         to 85 ps of setup and 30 ps of hold
=======================================  =====================================

The drop of each rail at 1.25 times the workload's power is the sum of the two
levels scaled by 1.25: VDD (1.55 + 0.30) x 1.25 = 2.31% and VSS (1.78 + 0.32)
x 1.25 = 2.63%, against 3%. These rest on the SRAM power of the specification
and are estimates.

Rebuilt files
-------------

The clone's files equal those of the working build byte for byte, but for the
top's GDS, whose stream records its time of writing.

==================================  ==============  ==============
file (first 12 digits of SHA-256)   working build   clean clone
==================================  ==============  ==============
vdsp_slice/1_synth.v                6746d7adcac0    6746d7adcac0
vdsp_slice/6_final.def              433919081c84    433919081c84
vdsp_slice/6_final.gds              843824b96eee    843824b96eee
vdsp_slice/views/vdsp_slice.lef     765931e443c2    765931e443c2
vdsp_slice/views/vdsp_slice_ss.lib  69166357a190    69166357a190
vdsp_top/1_synth.v                  598ee25b4607    598ee25b4607
vdsp_top/6_final.def                b5c341775630    b5c341775630
vdsp_top/6_final.v                  81a552a93a53    81a552a93a53
vdsp_top/views/vdsp_top.lef         553d7cf34064    553d7cf34064
vdsp_top/views/vdsp_top_ff.lib      0c67503a43d2    0c67503a43d2
==================================  ==============  ==============

The slice's files are those of release 1.0, whose slice did not change.

Open at the release
-------------------

The top's control-logic mutants, 13 of 20 (65%, at least 70%), listed with
their seven survivors and the command's limits in ``signoff/pending``. The
block is not signed off.
