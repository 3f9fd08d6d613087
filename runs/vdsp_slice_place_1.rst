vdsp_slice_place_1
==================

The first slice netlist of the full RTL (15,301 cells, 2,293 registers) was
taken through synthesis, floorplan, scan swap, global placement with scan
stitching, repair and detailed placement. The floorplan sized the core at
92.232 x 76.410 um from the synthesized area at 53% with the 15% allowance for
repair and the tree.

.. code-block:: text

   wns max 0.0
   tns max 0.0
   worst slack max 16.2
   worst slack min -6.4

The worst setup path ran inside lane 1, from ``l2_k3_low[7]`` to ``l3_k3[22]``,
26 cells deep with an 11-stage ripple of the partial-product add. Hold missed
by 6.4 ps at the input ports with ideal clocks, which the tree stage repairs.
The 12 chains hold 191 or 192 flops each.

The grid was studied on this placement with a static drop analysis at TT and an
activity of 0.2 (28 mW):

===================  ==========  ========================================
M5 and M6 pitch      worst drop  worst drop away from the root clock gate
===================  ==========  ========================================
5.4 um, 5.4 um       1.4%        0.89% (bank 1)
2.7 um, 5.4 um       0.67%       0.29% (a lane's clock gate)
2.7 um, 2.7 um       0.66%       0.25%
===================  ==========  ========================================

The M5 pitch went to 2.7 um. The hot spots at the clock gates, which drive all
their registers before the tree exists, are judged again on the routed slice.
These drops are estimates: the activity is assumed, not simulated.
