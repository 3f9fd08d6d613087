vdsp_top_cts_trunk
==================

The first tree of the top was the tree builder's own, with the slices' and
the buffer macros' clock pins left on the clock net and the abstracts of the
placed slice (no insertion delay behind the pin). It balanced everything at
434 to 454 ps at SS on placement estimates, and reached u_slice3/clk at
473 ps late, over the 350 ps budget to the far slice pin. Its path there
wound through nine levels of the register tree.

Trunk
-----

The slices now hang on a trunk of their own, and the buffer macros and the
slices stay off the clock net while the register tree is built. The trunk runs
south along the west margin from the clk pin and east along the band between
the slices and the north region, about 460 um to u_slice3, with a tap over each
slice's clk pin. Repeaters were compared on placement estimates, by the late
arrival at u_slice3/clk at SS:

==========================  ===============  ==========================
repeater                    spacing (um)     u_slice3/clk, late (ps)
==========================  ===============  ==========================
BUFx16f                     75               382
BUFx16f                     150              362
BUFx24                      115              349
BUFx24                      150              391
BUFx24                      225              406
INVx11                      80               328
INVx13                      60               343
INVx13                      80               330
INVx13                      100              313
==========================  ===============  ==========================

A buffer costs two stages of about 20 ps each at SS, so inverters every 100 um
won. The routed trunk lies on M6 and M7 (98 of 100 um per segment), under a rule
of double width and spacing.

Balance
-------

The near slices and the register tree are balanced to the far slice: a slice
pin is on time when its arrival plus the slice's insertion delay (165 ps at SS,
midway between the min and max clock tree paths of its view) meets the mean
arrival of the top's registers. Chains of BUFx2 before the near taps delay
them, and a chain ahead of the register tree's root delays the registers where
the far slice comes late.

Balanced on placement estimates alone, the routed layout missed by about
50 ps. Extraction put the register tree 11% below its estimate, while the
trunk and the delay chains came within 2%:

=============================  ===================  =============  =============
mean of early and late, SS     placement estimate   global routes  extracted
=============================  ===================  =============  =============
top registers (ps)             437                  431            387
u_slice0/clk, 13 pads (ps)     436                  446            442
u_slice3/clk, 8 pads (ps)      449                  476            452
=============================  ===================  =============  =============

The slices' pins came 55 to 90 ps after the registers, and hold failed by up
to 130 ps. These are the figures of the table of runs
for this run, on the routing stage's own extraction, with the router's DRC
count. The clock wire estimate on M5 and M6 changed none of them. The
routing stage now balances again on extracted wires: it adds or removes pads
and routes the change incrementally, at most three times.

Record of the balance at the final layout (routed slice views):

.. code-block:: text

   clock balance: registers at 350.9 ps with 1 delay buffers, +2
   clock balance: slice insertion 165.2 ps, slice pin target 233.7 ps
   clock balance: u_slice0/clk at 218.1 ps with 4 delay buffers, +1
   ...
   clock balance: registers at 397.6 ps with 3 delay buffers, +0
   clock balance: u_slice0/clk at 242.2 ps with 5 delay buffers, +0
   clock balance: u_slice3/clk at 223.5 ps with 0 delay buffers, +0

The pad step is about 24 ps, so a pin stays within 15 ps of its target.

Buffer macros
-------------

Each buffer macro's clock pin gets a BUFx8 of its own, fed one level above the
nearest ungated leaf of registers. Fed beside a leaf with the leaf's own cell,
the first try put two macros about 120 ps before the registers and two about
50 ps after, because the nearest leaf of two of them drove clock gates, not
registers, and a BUFx3 drove the pin's 25 fF. The macros now come 14 to 46 ps after the mean of
the registers at SS and 5 to 21 ps after it at FF.
