vdsp_top_route_a
================

The first top layout through the tree, routing, fill and GDS, on the routed
slice's views (insertion delay 165 ps at SS), went through the whole sign-off
run in 28 minutes. Routing, DRC, LVS, IR drop (1.12%), clocks, power and the
hold slacks passed, and the router ended with no violation. Two items of the
layout failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 483 s
           fail slew/func/SS: 87 pins over; worst u_xfer_net.u_north2.st_data[22]$_DFF_P_/SE 0.3856 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed, 486 s
           fail setup/func/SS: -0.001358 ns (at least 0), s_axis_tdata[217] to u_axis_in.slot[0].beat_data[217]$_DFF_P_/D

The other failures (structure, crossings, mutants, levels, record) are not
the layout's and are left to their owners.

Before it, partial runs (slack, clocks, electrical) on trial layouts had found
and mended three faults of the flow:

* 71 ports met logic with no buffer. Every port now gets one after the tree.
  Ports held constant by case analysis, such as the scan outputs behind their
  AND gates, are passed by the automatic step and are buffered one by one.
* Hold in scan shift failed by up to 36 ps, from scan_in to the first SI pins
  and to u_slice3's chain inputs, which the functional constraints leave out.
  The tree stage and the routing stage now repair hold in shift as well, last,
  since loading the shift constraints drops the functional ones.
* The scan outputs' wires to their port buffers reached 0.40 ns of slew. With
  scan_en under case analysis the estimate gives constant nets no wire, so
  repair_design saw none of them. The tree stage now lifts the case analysis
  before the estimate.

A trial that also marked the port buffers dont_touch lost 54 ps on an ingress
path whose port buffer was a BUFx2 driving 25 fF, so the mark was dropped.

Cause
-----

Both failures are on wires that only extraction shows. The scan_en tree was
repaired on placement estimates and nothing repaired slew after routing, and
the ingress path, with 560 ps outside and hold buffers for the fast corner, was
repaired to 0 ps, which sign-off's extraction read 1.4 ps worse.

Fix
---

After detailed routing and the clock balance, the routing stage repairs on
extracted wires: repair_design once, with scan_en out of case analysis, then
setup to a margin of 10 ps wherever it is under 5 ps, hold, and setup again, in
up to two incremental rounds. The tree stage keeps 20% slew and capacitance
margins. The next run is vdsp_top_route_b.

==============================  ==================  ==================
item                            vdsp_top_route_a    vdsp_top_route_b
==============================  ==================  ==================
setup slack at SS (ps)          -1.4                12.7
hold slack at FF (ps)           10.1                8.7
slew over the limit (pins)      87                  0
router violations               0                   0
cell area (um2)                 5,089               5,129
==============================  ==================  ==================

About 6,400 of the top's 32,600 cells are hold buffers, mostly on the scan SI
pins and on the egress FIFO's slot-to-slot paths, which have no logic between
registers. A trial with no hold margin before routing saved about 9% of them.
