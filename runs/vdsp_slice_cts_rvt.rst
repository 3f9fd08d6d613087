vdsp_slice_cts_rvt
==================

The first clock tree of the placed slice was built with the cells that the
tree builder picks itself, with the skew bounded at 25 ps and a slew aim of
60 ps at SS. Its insertion delay at SS was over the slice's budget of 220 ps.

.. code-block:: text

   [INFO CTS-0018]     Created 217 clock buffers.
   [INFO CTS-0901]  Latency 238.3 - 252.7 ps, skew 14.4 ps, largest slew at a register 59.6 ps, wire 4943 um

Cause
-----

Every buffer of the tree was an RVT cell. The deepest branch runs through the
root gate (47 ps), three buffers (50, 40 and 35 ps), a unit clock gate (28 ps)
and a leaf buffer (37 ps). The depth follows from the root and unit gates,
which every gated register passes, so larger clusters and a looser slew aim
gained little. Seven such variants ranged from 219 to 257 ps of mean insertion
at SS from one draw to the next.

Fix
---

The tree is built from LVT buffers alone (BUFx4 to BUFx24), with clusters of
at most 32 sinks and a slew aim of 70 ps at SS, which leaves the clock pins
near 45 ps at TT against the limit of 60 ps. The tree then has fewer and faster
levels.

The figures below were taken in one session for each corner, on placement
estimates, with the SDC's driver on clk. The last row is the tree of the flow
after repair and routing, as sign-off measured it.

====================================================  ========  ===============  ============  =============
tree                                                  buffers   SS mean (ps)     SS skew (ps)  TT slew (ps)
====================================================  ========  ===============  ============  =============
RVT of the tool's choice, slew aim 60 ps              217       238.4            13.9          43.8
RVT, clusters of 32, slew aim 70 ps                   173       222.8            11.3          44.0
LVT BUFx4 to BUFx24, clusters of 32, slew aim 70 ps   124       175.1            9.2           44.2
the same, routed and extracted (vdsp_slice_route_c)   125       185.9            16.5          38.6
====================================================  ========  ===============  ============  =============

The banks' clock pins were balanced with the registers in every variant. Each
pin has a leaf buffer of its own under a branch that also feeds registers and
unit gates, and the eight pins lay within 6 ps of the registers' mean arrival
at SS in the final tree. The tree builder makes no separate macro tree here, so
the pins are not taken off before the tree and joined again after it.

Not checked: the leakage that the LVT tree adds, and the tree at the top with
four slices.
