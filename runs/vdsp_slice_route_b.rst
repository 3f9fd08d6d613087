vdsp_slice_route_b
==================

With port buffers from the tree stage, the layout part of sign-off was run
again (placement, grid, macros, parasitics, electrical, slack, corners, clocks,
routing, LVS, DRC and equivalence). Three checks failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 76 s
           fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[1], scan_out[2] and 7 more
   FAIL  lvs          0 of 3 items passed, 118 s
           fail gds/wires: 297886 wires, vias or pins of the database are missing from the GDS: on M1 at 71.955 45.981 um, ...
           fail gds/cells: 56985 cells differ between the GDS and the database: ...

DRC failed on the same two items, and its deck did not judge this layout.

Setup at SS held 36.2 ps and hold at FF 9.5 ps, on the same scan_in path as
before.

Cause
-----

The buffering passes by the ports that the case analysis holds constant. In
the functional SDC, scan_en at 0 holds every scan output low through its gate,
so none of them got a buffer, although they switch in shift mode.

The GDS was that of vdsp_slice_route_a. The final DEF and netlist had a rule
with no recipe under the database, so make took the DEF as unchanged and did
not stream it again.

The hold slack grew by only 3 ps with the port buffers. It still rests on a
margin of 15 ps in the estimates, against 4 to 6 ps that flat timing at the top
has been seen to lose inside a block.

Fix
---

The case analysis on scan_en is lifted while the ports are buffered, so the
scan outputs get their buffers too. The database, DEF and netlist of the route
stage are one grouped target, which the GDS follows. The hold margin of both
repairs was raised from 15 to 20 ps. The chain check follows each chain's gate
through the new buffer to its port.

==============================  ==================  ==================
item                            vdsp_slice_route_b  vdsp_slice_route_c
==============================  ==================  ==================
ports with no buffer            12                  0
LVS                             fails (stale GDS)   passes
setup slack at SS (ps)          36.2                36.7
hold slack at FF (ps)           9.5                 15.4
hold buffers                    about 560           about 860
cell area (um2)                 2,421               2,473
==============================  ==================  ==================
