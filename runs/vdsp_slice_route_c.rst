vdsp_slice_route_c
==================

This is the layout of the slice as the flow now builds it (``make final-slice``,
then ``make signoff-slice``). Every check of the layout passed in the whole
sign-off run. The stages from the tree to the GDS, the views and the pictures take about
1.5 minutes with 4 threads, and the sign-off run 5.3 minutes. Two builds from the same placement
gave the same DEF and GDS, byte for byte.

Figures
-------

Slacks and clock figures are sign-off's, one corner a session on extracted
wires, with the SDC's driver on clk.

=======================================  ==========================
figure                                   value
=======================================  ==========================
setup slack, func, SS / TT / FF          36.7 / 200.9 / 280.0 ps
hold slack, func, SS / TT / FF           39.6 / 25.1 / 15.4 ps
TNS, setup and hold                      0
mean clock insertion, SS / TT / FF       185.9 / 134.2 / 106.0 ps
clock skew at the registers (worst)      16.5 ps
port registers from the mean (worst)     11.2 ps (limit 50.9 ps)
clock-pin slew at TT (worst)             38.6 ps (limit 60 ps)
clock buffers                            125
router violations, DRC markers judged    0, 0
global routing overflow                  0
cell area, without taps and fill         2,473 um2
utilization (cells, taps and banks)      51.5%
wire length                              119,550 um
=======================================  ==========================

The worst setup path runs from g_lane[1].u_lane.l3_k3_shift[2] to
l4_re_high[60] of the same lane. The worst hold paths come from scan_in and
rst_n to their first flops. The eight bank clock pins lie within 6 ps of the
registers' mean arrival at SS.

Failing checks
--------------

.. code-block:: text

   ERROR bench        0 of 1 items passed, 32 s
           error run: the bench does not build: %Error-MODMISSING: rtl/sram_1p_256x128.v:10:5: Cannot find file containing module: 'fakeram_256x128' (a macro needs its [[macro]] entry, a pad its corners' extra_lib)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vdsp_slice: run once with --record, and commit it

The slice is tested inside the top's bench, whose files include the buffer's
SRAM wrapper, and the slice's sign-off configuration names no model for
fakeram_256x128. Coverage, mutants, gate simulation, power and IR need the
bench, so they failed with it. No figure of power or IR drop exists for this
layout, and the drop budget of 0.4% is therefore unchecked. The record check
fails until a run with ``--record`` is committed.

Not checked
-----------

The deck runs on 36 of the die's 90 windows a run. Two more draws of windows
(``--only drc --seed 2`` and ``--seed 3``) passed as well, but some windows may
still be unchecked. Sign-off read the clock nets' double spacing as the LEF's
plain spacing. The timing views of the banks are
typical only, so paths through them at SS and FF are estimates.
