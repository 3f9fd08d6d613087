vdsp_slice_route_a
==================

The first layout through the tree, routing, fill and GDS went through the whole
sign-off run. Placement, grid, routing, DRC, LVS, clocks and every slack passed
at all three corners and in both modes. The router ended with no violation and
global routing with no overflow. One item of the layout failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 71 s
           fail port_buffers: 24 ports meet logic with no buffer or pad between: bist_start, iss_va[0], iss_vb[0], iss_vc[0], iss_vd[0] and 19 more

The hold slack at FF was 6.6 ps, on the path from scan_in[1] to the SI pin of
its first flop, which vdsp_slice_route_b takes up.

Cause
-----

No stage put a buffer on the ports. An input whose register sits behind
logic, such as the register numbers that select a bank, met that logic straight
from the pin. Ports that happened to get hold buffers passed.

Fix
---

The tree stage puts a buffer on every input and output port before the tree
is built, and legalizes them. The next run is vdsp_slice_route_b.

==============================  ==================  ==================
item                            vdsp_slice_route_a  vdsp_slice_route_b
==============================  ==================  ==================
ports with no buffer            24                  12 (scan_out)
setup slack at SS (ps)          34.3                36.2
hold slack at FF (ps)           6.6                 9.5
cell area (um2)                 2,418               2,421
==============================  ==================  ==================

The bench, coverage, mutants, gate simulation, power and IR checks could not
run, because the bench does not build (see vdsp_slice_route_c). They were not
judged for this layout.
