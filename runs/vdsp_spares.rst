vdsp_spares
===========

Release 1.3 takes BIST_STATUS.slice_timeout, shipped by ECO 1, into the RTL,
places spare cells at both levels (``doc/plan.rst``, Spare cells) and closes
both levels again. The layouts are those of commit 93a1d97; the sign-off runs
below were made on them in the working tree with ``--record``
(``signoff/vdsp_slice.txt``, ``signoff/vdsp_top.txt``) and the project's own
checks with them.

Spare cells
-----------

The first placement tied each cluster's eleven spares to one tie cell, 23
pins on one net. On the slice the repair of the global routes then sized 812
cells for area and the route ended at +22.0 ps of setup, against +40.7 ps
before. The spares now have a tie cell each, which keeps every tie net to one
cell and leaves the other spares of a cluster as they are when one is used;
the same stage then ended at +30.8 ps, and the final slice at +35.9 ps in the
flow's own timing and +48.8 ps at sign-off. Tie cells add 176 and 330 cells,
0.044 um2 each.

The spare flop was an SDFHx2 first. The slice's tree stage sized all sixteen
to SDFHx1, since their output is open, which the spare check showed (the kind
was found with another drive). The spare flop is now SDFHx1, the size that
repair gives it anyway. A flop stays free of dont_touch, since the tree
builder stops on a dont_touch flop.

Two targeted clusters of the top, beside the ingress and egress control,
stood at the median of registers that sit under the stream control band. One
of them landed between two port bands, outside the regions but in the band
row. Every cluster is now kept inside the grid's cell area, below the bands,
and a cluster keeps a row's distance from those already placed. At the slice
three targeted clusters (operand staging, writeback control, BIST) stand
within 6 um of each other, since their logic's medians coincide near the
slice's centre.

=====================  ================  ====================  =================================
level                  clusters          spares and ties       largest distance to each kind
=====================  ================  ====================  =================================
vdsp_slice             12 grid, 4        176 and 176           18.1 um (limit 28 um)
                       targeted
vdsp_top               24 grid, 6        330 and 330           36.6 um (limit 44 um), at the
                       targeted                                die's top corners
=====================  ================  ====================  =================================

.. image:: vdsp_top_spares.png
   :width: 800

.. image:: vdsp_slice_spares.png
   :width: 500

Closure
-------

With the spares in place the top's sign-off setup fell to +14.2 ps, on
m_axis_tready to u_axis_out.m_axis_tlast:

.. code-block:: text

   0.5600    0.9820 ^ input external delay
   0.0291    1.0425 ^ input8362/Y (BUFx6f_ASAP7_75t_L)
   0.0368    1.1298 v hold16193/Y (BUFx2_ASAP7_75t_R)
   0.0680    1.2332 v max_length17022/Y (BUFx2_ASAP7_75t_R)
   0.0216    1.3212 ^ hold14939/Y (BUFx2_ASAP7_75t_L)
             0.0142   slack (MET)

The two hold buffers held 57 ps of the path at SS, while the worst hold path
through each had 56 to 65 ps at FF. A routed round repairs hold before its
second setup repair, and that repair (here max_length17022) lengthened the
same paths, so the hold buffers ended redundant. The route stage now ends its
functional rounds by taking out each hold buffer with less than 40 ps of setup
slack through it whose worst hold path keeps 10 ps beyond the buffer's delay,
and repairs hold again if the extracted wires ask for it. It took out three on
that layout. The final layout, with the smaller spare flop and the clusters
kept out of the band row, routed to +31.0 ps in the flow and had none left to
take out.

Before and after
----------------

Release 1.1 figures are those of its release run (``release_1_1``); release
1.3 figures come from the runs named above on the layouts of commit 93a1d97.

=======================================  ==========================  ==========================
figure                                   release 1.1                 release 1.3
=======================================  ==========================  ==========================
setup, sign-off, SS                      slice +46.5, top +30.9 ps   slice +48.8, top +48.6 ps
hold, sign-off, worst corner             slice +13.0, top +9.3 ps    slice +11.3, top +4.7 ps
                                                                     (FF)
flat setup, SS (port inputs)             +21.3 ps (+28.0 ps)         +41.2 ps (+44.3 ps)
flat hold, FF                            +10.9 ps                    +9.0 ps (shift), +10.2
                                                                     ps (func)
clock insertion, registers and SRAMs     435 and 459 ps              420 and 448 ps
clock skew, all registers, SS and FF     83 and 46 ps                56 and 55 ps
power ratios idle and one slice, TT      3.1% and 27.1%              2.9% and 27.0%
(standard cells)
static IR drop, VSS, top and slice       1.78% and 0.32%             1.76% and 0.31%
drop together at 1.25 times, VSS/VDD     2.63% / 2.31%               2.59% / 2.30%
placed cells, slice and top              17,416 and 32,683           17,757 and 33,984
                                                                     (352 and 660 spare and
                                                                     tie cells)
slice utilization, start and routed      52.86% and 56.07%           52.86% (53.30% with the
                                                                     spares) and 56.28%
gating share, SLVT share                 98.4%, 0%                   98.4%, 0%
scan chains, longest                     slice 196, top 245 flops    slice 196, top 245 flops
gcell edges over after global routing    19 and 34                   20 and 71
=======================================  ==========================  ==========================

The power ratios of release 1.3 come from ``make power-ratios`` in the fresh
clone's ``make signoff`` (``release_1_3``). The top's hold margin
fell to +4.7 ps (worst path in shift mode at FF), above the limit of 0 with
its 8 ps of uncertainty; flat timing, with the slices' own parasitics, reads
+9.0 ps. The top's global routing leaves more gcell edges one track over
(71, at the buffer macros and the slice edges) before a detailed route that
ends with no violation; it was not changed.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS vdsp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vdsp_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

No check of the sign-off command named a spare cell: the spare flops with a
tied clock and open outputs passed constrained, clocks, equiv, rtl, gatesim,
lvs and structure without any setting, so none was added. The control mutants
(13 of 20) are those of release 1.2, under the new draw's numbers, with the
same causes (``signoff/pending``).

What failed or went unchecked
-----------------------------

* The first spare placement (one tie a cluster, SDFHx2 flops, targeted
  clusters free to stand between the port bands) and the first layout with
  spares (top setup +14.2 ps) are described above; neither was released.
* The effect of one tie a cluster on the repair was seen on one run each way;
  it was not isolated from the change of placement that the ties brought.
