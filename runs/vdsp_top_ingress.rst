vdsp_top_ingress
================

Release 1.0 met the top's slow-corner setup by +4.9 ps in sign-off and by
+1.1 ps in flat timing, both on the ingress path from ``s_axis_tdata[216]``
to ``u_axis_in.slot[1].beat_data[216]`` under the 560 ps input budget:

.. code-block:: text

                      560.0  971.6 ^ input external delay
     1   20.5  114.1   66.3 1046.2 ^ max_length16200/Y (BUFx3_ASAP7_75t_R)
     1   20.4   95.4   79.3 1125.4 ^ max_length7843/Y (BUFx3_ASAP7_75t_L)
     1    2.5   27.5   81.8 1207.2 ^ load_slew16258/Y (BUFx2_ASAP7_75t_R)
     1    1.1   15.1   40.6 1247.8 ^ rebuffer1287/Y (BUFx4_ASAP7_75t_R)
     2    1.6   15.0   23.8 1271.7 ^ rebuffer6457/Y (BUFx2_ASAP7_75t_L)
     1    0.5   10.4   26.3 1297.9 ^ hold13786/Y (BUFx2_ASAP7_75t_R)
                      346.8 1364.0   clock network delay (propagated)
                               4.9   slack (MET)

Cause
-----

The worst 50 paths from the stream inputs, read on the routed top with the
sign-off parasitics, all ended at the ingress slots or at clock-gate enables
that the valid and ready inputs drive. Three causes showed:

* Placement. Global placement put each slot register near the logic that
  reads it, not near its pin. Bits 0 to 127 sat around x = 100 to 130 um and
  bits 128 to 255 around x = 230 to 277 um, while their pins run from 11 to
  205 um: 83 um from pin to register on average and up to 150 um, crossed
  through long-wire and slew buffers.
* Hold padding on estimates. The tree stage and the global routes padded the
  input paths for hold at the fast corner, and on extracted wires one of them
  then kept 90 ps of hold slack, bought with up to ten buffers that cost
  about 29 ps each at the slow corner.
* Clock arrival at the port registers. In the first layout with the bands,
  the tree hung ``u_axis_out.read_ptr[1]`` alone on a leaf whose buffer stands
  20 um south of the band, 54 ps after the mean arrival, and sign-off's port
  skew check failed (bound 50.9 ps, 5% of the period).

The egress outputs and the operation port met by +67.7 and +22.4 ps, with the
same kind of placement, and the stream control gates by +5.3 to +11.1 ps.

Fix
---

* ``flow/top/4_1_gpl.tcl`` finds, by timing query, the registers that each
  stream input reaches first and those that drive each stream output, and
  puts them in inclusive regions in the 12 um of rows under the north edge,
  16 bits a region within 2 um of their pins. Where a buffer macro stands
  under the pins, the region moves to the free rows beside the macro, and
  regions that meet are merged, since the legalizer takes no overlapping
  regions. The valid and ready registers and clock gates go beside their pins
  the same way. The reset synchronizers stay free.
* ``flow/top/5_cts.tcl`` groups the input registers by the clock gate or leaf
  net that clocks them, pads a group that comes early by more than half a
  delay buffer, and moves a late group on its own leaf to the nearest ungated
  leaf within 30 um that is on time. After the timing repair it delays a
  clock gate whose enable from an input has less than 30 ps (none needed it
  in the final run).
* ``flow/top/6_route.tcl`` takes the hold buffers off the input paths on the
  first extracted round and repairs hold there.

``make port-report-top`` writes the port paths at both corners and the clock
arrival of each input register group against the mean
(``build/vdsp_top/port_paths.rpt``).

Before and after
----------------

Before: release 1.0 (layouts of commit 1fe8d4e), its sign-off parasitics.
After: the layout of commit 1ac1abc,
extracted by the flow (setup at SS, hold at FF, func mode).

==================================  ==============  ==============
path group, worst slack (ps)        before          after
==================================  ==============  ==============
stream data to slot registers       +4.9            +76.1
stream valid to slot clock gates    +5.3            +38.1
m_axis_tready to egress gate        +11.1           +48.8
m_axis_tready to egress count       +14.6           +66.1
operation inputs                    +22.4           +31.8
stream outputs                      +67.7           +64.0
op_ready                            +193.5          +151.5
hold, stream inputs (FF)            not read        +14.1
hold, operation inputs (FF)         not read        +21.8
flat timing, port inputs (SS)       +1.1            +28.0
flat timing, whole block setup      +1.1            +21.3
==================================  ==============  ==============

Clock arrival at the input registers, midway between early and late, against
the mean over every register, slow corner (fast corner in brackets):

===========================  ===========  ===================
group                        registers    after
===========================  ===========  ===================
ingress slot 0 data          256          +3.1 ps (+3.6)
ingress slot 1 data          256          +1.1 ps (+0.5)
operation queue slots        81 each      -8 to -3 ps
u_axis_in.count, write_ptr   3            +26.9 ps
u_axis_out count, read_ptr   8            +26.6 ps at most
===========================  ===========  ===================

The release's path report put the slot register's capture clock at 346.8 ps
against a reference arrival of 411.6 ps; that gap holds the 5% on-chip
variation of both clock paths (about 40 ps here), which no reconvergence
credit removes for an input, and the same comparison on the new layout reads
358.2 against 435.4 ps for that register. The figures above are the budget's
own measure, which the release layout was not read in. The picture
``vdsp_top_north_band.png`` shows the placed west half of the north band, with
the bands as the shaded rows along the top edge.

Global routing overflow
-----------------------

Both levels start detailed routing with gcell edges one track over, and
detailed routing ends with no violation at both. At the top the 34 edges are
all horizontal, in the north band at the edges of three buffer macros
(x = 170 to 171, 191 and 225 to 226 um), where the stream wires turn around
the macros to pins that stand over them. In the slice the 19 edges lie at the
pin edges of two bank macros (x = 30 to 32 and 60 to 61 um), where the
macros' M4 pins crowd the gcells. The global router counts a gcell that a
macro edge cuts as a whole, and the detailed router reaches each pin on its
own track, so the runs go on to detailed routing; no script change was made
for them.

What failed on the way: a first layout with the bands failed placement
legalization (``DPL-0036``) until overlapping regions were merged; the first
whole sign-off run of the new layout failed the port skew check as described,
and was stopped before its DRC.
