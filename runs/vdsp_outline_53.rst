vdsp_outline_53
===============

The slice's floorplan sized its core as ((cells + scan swap) x 1.15 + banks)
/ 0.53, so the 15% allowed for repair and the tree went into the outline as
well. Placement then started at 48.1% (the scan netlist and the banks over the
core), against the specification's starting utilization of 53%, and the slice
came out about 10% larger than specified, the top about 4%. The floorplan now
sizes the core as (scan netlist + banks) / 0.53 (commit 1fe8d4e), and the top
is derived anew from the smaller slice abstract by the same scripts: channels,
side margins for 2.5 to 1, the north band, the buffer macros, the pins, the
clock trunk and the bump feed points.

The target check (``make check-targets``) now reads the scan netlist's
database and fails where the start lies outside 53% less the rounding to one
site column and one row. On the former outline it failed:

.. code-block:: text

   start utilization 48.07%: cells 2268.2 um2, banks 1123.6 um2, core 92.340 x 76.410 um (7055.7 um2)
   FAIL starting utilization 48.07%, outside 52.78% to 53.00%

and on the new one it passes:

.. code-block:: text

   start utilization 52.86%: cells 2268.2 um2, banks 1123.6 um2, core 88.020 x 72.900 um (6416.7 um2)
   starting utilization within 52.77% to 53.00%
   final utilization 56.07%: cells 2474.0 um2, banks 1123.6 um2, core 88.020 x 72.900 um (6416.7 um2)

``make check-targets-fault`` plants an outline with the former allowance, and
the check fails on it. Both levels were rebuilt from synthesis to GDS in the
flow (the slice in 37 s, the top in 6.4 minutes, 4 threads), and nothing in
the flow scripts but the slice's core formula changed.

Before and after
----------------

Before: the layouts of commit 32eb108 with their whole sign-off runs at
7ce18dc. After: the layouts of commit 1fe8d4e, the slice's whole sign-off run
at b9f1cec and the top's at 120e9fb, with the top's power and drop from a run
of those two checks after its feed points were remade (see below). Flat
timing, the clock tree, IR drop and power ratios are the project's own checks
on the same layouts. Utilization counts standard cells without taps and fill,
and the banks, over the core.

=====================================  ============================  ============================
figure                                 before                        after
=====================================  ============================  ============================
slice core                             92.34 x 76.41 um, 7,056 um2   88.02 x 72.90 um, 6,417 um2
slice die                              96.66 x 80.73 um, 7,803 um2   92.34 x 77.22 um, 7,130 um2
top die                                427.14 x 170.91 um,           418.5 x 167.4 um, 70,057 um2
                                       73,002 um2
slice utilization, start / final       48.1% / 51.0%                 52.9% / 56.1%
setup WNS at SS: slice, top, flat      +36.7, +12.7, +16.3 ps        +46.5, +4.9, +1.1 ps
TNS, setup and hold                    0                             0
hold WNS: slice, top, flat             +15.4, +8.7, +9.9 ps          +13.0, +5.6, +7.1 ps
global routing overflow                0 (as recorded then)          slice 19, top 23 gcell edges,
                                                                     each one track over
router violations, DRC markers         0, 0                          0, 0
clock insertion, flat, SS              430 ps (443 ps at SRAMs)      427 ps (437 ps at SRAMs)
clock skew, flat, SS / FF              54 / 45 ps                    72 / 42 ps
static IR drop: top, slice             1.12%, 0.11%                  1.78%, 0.32%
power ratios idle, one slice           0.029, 0.270                  0.031, 0.271
=====================================  ============================  ============================

The IR figures are not alike: the after runs take power over the steady window
of each workload run, with every lane and bank busy, where the before runs
took the whole run with its loading preamble, and the top now counts each
slice with the power of its own run (20.19 mW against 11.5 mW). The drop
follows the power. At 1.25 times the workload's power the two levels together
reach 2.6%, against 3%.

Worst paths
-----------

=====  ======  =====================================================  =======
level  check   path                                                   slack
=====  ======  =====================================================  =======
slice  setup   g_lane[1].u_lane.l4_re_low_zero to l5_re_window[41]    +46.5 ps
slice  hold    scan_in[0] to u_bank_set.g_bank[0].captured[2], FF     +13.0 ps
top    setup   s_axis_tdata[216] to u_axis_in.slot[1].beat_data[216]  +4.9 ps
top    setup   s_axis_tvalid to u_axis_in.slot[1].u_gate (ICG)        +5.3 ps
top    hold    scan_in[15] to u_axis_out.slot[6].beat_data[202],      +5.6 ps
               shift, FF
=====  ======  =====================================================  =======

The top's worst setup paths run from the ingress pins on the north edge to the
ingress slots, under the port budget of 560 ps. The die is 8.6 um narrower and
the north pins stand at 0.76 um in place of 0.79 um, and the margin on these
paths went from 12.7 ps to 4.9 ps. Flat timing reads the same paths at
+1.1 ps. Both meet, and no ECO was made.

Feed points
-----------

The top's first whole run on the new layout failed ``ir``: the committed feed
points (``signoff/vdsp_top.power.toml``) were those of the 427 um die and fell
off the new M9 straps. ``make signoff-top`` did not remake them, since only
``place-top`` named the file. The copy was remade from the new floorplan, both
sign-off targets now depend on it, and a run of ``power`` and ``ir`` passed
with a drop of 1.78%.

.. image:: vdsp_slice_routed.png
   :width: 400

.. image:: vdsp_top_routed.png
   :width: 600
