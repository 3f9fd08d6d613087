vdsp_top_place_1
================

The first top netlist (16,188 cells, 7,374 registers) was placed with four
abstracts of the placed slice and the four buffer macros, on an outline of
427.032 x 170.91 um. Setup met at SS with ideal clocks.

.. code-block:: text

   after global placement      WNS -9.7 ps
   after detailed placement    WNS +3.7 ps, TNS 0, hold -6.3 ps (input ports)
   worst path                  u_axis_in.count -> s_axis_tready

The target check of the placed top then failed on ten row pieces under 14 um,
at y = 80.73 and 81.0 um over the channels and side margins, just above the
slices' halos:

.. code-block:: text

   FAIL rows shorter than 14 um: ROW_300_1 ROW_299_1 ROW_299_2 ROW_299_3 ROW_299_4
   733 passed, 1 failed

Such rows get no tap. The tap step now drops row pieces under 14 um
(``-row_min_width 14.0``), as the slice's does. After the fix the check gave
734 passed, 0 failed, with setup still met (WNS 0, TNS 0).

The grid was set by a static drop analysis of this placement at TT, with an
activity of 0.2 (30 mW in the top's cells) and 28 mW drawn by each slice:

=================  ==========  ==========
M5 and M7 pitch    VDD drop    VSS drop
=================  ==========  ==========
5.4 um, 10.8 um    3.10%       2.52%
5.4 um, 5.4 um     2.14%       2.33%
2.7 um, 5.4 um     1.79%       1.70%
=================  ==========  ==========

M5 went to 2.7 um and M7 to 5.4 um. These drops are estimates, with assumed
activity and slice power.
