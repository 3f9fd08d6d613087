Bowness-VDSP integration notes
==============================

The block is delivered as the routed top level ``vdsp_top`` with the four
``vdsp_slice`` instances merged into its GDS, and as the slice on its own for
flows that keep the hierarchy. ``make handoff`` gathers the views of both
levels in ``build/handoff/vdsp_slice`` and ``build/handoff/vdsp_top`` from the
final databases. The block is not signed off: the open items are listed in
``signoff/pending`` and in the README.

Views
-----

=========================  ==========================================================
file                       contents
=========================  ==========================================================
NAME.gds                   final layout, standard cells merged in; the SRAM macros
                           stay as empty cells for the memory compiler's layouts
NAME.lef                   abstract, with obstructions over every used layer and
                           the supply pins
NAME_ss.lib, _tt, _ff      timing model of one corner, written in a session of its
                           own with only that corner loaded
NAME.v                     final netlist without filler, tap and other physical cells
NAME_ss.spef, _tt, _ff     parasitics of the level's own nets, extracted with the
                           kit's rules
NAME.MODE_CORNER.sdc       constraints of mode func or shift, written at each
                           corner with every port delay resolved to a number
=========================  ==========================================================

Each Liberty view is written from the functional constraints without
set_driving_cell and without the case analysis on scan_en, so that no port
driver is counted into the arcs and the scan arcs stay in the model. The
clock-to-output arcs include the level's own clock tree. The models leave out
the maximum-delay exceptions between clk and csr_clk, so the register port's
crossing paths appear tighter in them than they are.

Corners are the kit's SS, TT and FF libraries. The sign-off command judges
setup at SS and hold at SS and FF, with 5% on-chip variation and extracted
parasitics.

Clocks
------

===========  =========  ============  ======================================
clock        port       period        mean arrival at the top's registers
===========  =========  ============  ======================================
core         clk        1017.25 ps    371.3 ps SS, 276.7 ps TT, 222.4 ps FF
register     csr_clk    10 ns         asynchronous to clk
===========  =========  ============  ======================================

The arrivals are those printed by ``make views-top`` at commit 6b7fe35. Inside
a slice the mean arrival behind its clk pin is 162.2 ps at SS, 120.2 ps at TT
and 96.9 ps at FF. Port budgets count from the mean clock arrival of the
registers that take or drive the port, so a parent must give the clk pin no
more skew against the sources of op\_, s_axis\_ and m_axis\_ than those
budgets allow.

Supplies
--------

VDD and VSS are pins on M8 and M9 of the top. The supply is meant to come from
a bump array of 9 columns and 4 rows on a 50 um pitch centred on the die, VDD
and VSS in a checkerboard, each bump over the four M8 or M9 straps of its
group. The static drop at workload power was estimated with feed points at
those positions. A parent grid must reach every strap group, or the drop will
be higher than the figure in the README.

The slice's supply pins are its M6 straps, which the top joins from M7.

Resets and test
---------------

rst_n and csr_rst_n are asserted asynchronously and must be held for at least
32 cycles of clk and 4 cycles of csr_clk. Scan uses scan_en and 80 chains
(scan_in[79:0], scan_out[79:0]): chains 0 to 31 in the top and 12 in each
slice. Shift runs both clocks at 10 ns. scan_out is low while scan_en is low.
Chain order and lengths are in the final netlist, since the chains are stitched
by location after global placement.
