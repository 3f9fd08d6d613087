vdsp_top_route_b
================

The layout of vdsp_top_route_a with the repairs on extracted wires went through
the whole sign-off run in 28 minutes, and every item of the layout passed:
placement, macros, grid, routing, DRC, LVS, IR drop, parasitics, electrical,
clocks and all slacks in both modes at the three corners.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 433 s
   PASS  slack        42 of 42 items passed, 435 s
   PASS  clocks       16 of 16 items passed, 845 s
   PASS  routing      6 of 6 items passed, 1288 s
   SIGNOFF FAIL vdsp_top (not signed off): 25 passed; failed: mutants, structure, crossings, levels, record

In the routing stage the first functional round on extracted wires found
61 slew faults and setup at 9.6 ps. repair_design then cost 69 ps of setup on
one path, which the second round won back:

.. code-block:: text

   routed, constraints/vdsp_top.func.sdc: setup 9.628 ps, hold -0.372 ps
   routed, constraints/vdsp_top.func.sdc: setup -69.136 ps, hold 10.450 ps
   routed, constraints/vdsp_top.func.sdc: setup 13.907 ps, hold 10.446 ps
   routed, constraints/vdsp_top.shift.sdc: setup 5045.545 ps, hold -13.826 ps
   routed, constraints/vdsp_top.shift.sdc: setup 5045.541 ps, hold 10.446 ps

Clock arrivals on the stage's own extraction, early to late:

=================  ==================  ==================
pin                SS (ps)             FF (ps)
=================  ==================  ==================
u_slice0/clk       199.5 to 241.1      112.1 to 135.1
u_slice1/clk       200.5 to 248.3      120.0 to 149.0
u_slice2/clk       199.1 to 247.6      129.2 to 161.4
u_slice3/clk       206.2 to 258.9      136.9 to 172.7
top registers      349.0 to 474.5      mean 234.6
=================  ==================  ==================

With the slice's own 165 ps behind its pin at SS, the slices' registers come
within 13 ps of the mean of the top's registers (397.7 ps). Sign-off put that
mean at 402 ps and the skew of the top's registers at 51 ps.

==============================  ==================  ==================
item                            vdsp_top_route_a    vdsp_top_route_b
==============================  ==================  ==================
setup slack at SS (ps)          -1.4                12.7
setup slack at FF (ps)          not recorded        181.8
hold slack, worst corner (ps)   10.1                8.7 (FF, shift)
slew over the limit (pins)      87                  0
router violations               0                   0
cell area (um2)                 5,089               5,129
wire length (um)                399,644             404,686
power (mW)                      67.8                67.9
==============================  ==================  ==================

The failures left are not the layout's. The structure and crossings checks want
entries in signoff/vdsp_top.toml (28 unread inputs, 105 crossings of the
register port and the resets), mutants wants a stronger bench (65% of control
mutants caught, 70% needed), levels reads the slice's own run as FAIL, and
record wants a row in runs/signoff.csv from a run with --record.

The buffer macros' clocks come 14 to 46 ps after the registers' mean at SS,
and the ingress paths from s_axis_tdata keep the least setup slack, with hold
buffers for the fast corner on the same paths. On four threads the tree, the
routing with its repairs, the fill and the GDS took 4 minutes in all, beside
another sign-off run.
