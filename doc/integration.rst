Bowness-VDSP integration notes
==============================

The block is delivered as the routed top level ``vdsp_top`` with the four
``vdsp_slice`` instances merged into its GDS, and as the slice on its own for
flows that keep the hierarchy, in two speed grades: the base grade at
983.04 MHz and a faster grade at 1105.92 MHz. ``make handoff`` gathers the views
of both levels of both grades from the final databases, in
``build/handoff/vdsp_slice`` and ``build/handoff/vdsp_top`` for the base grade
and ``build/handoff/vdsp_slice_1106`` and ``build/handoff/vdsp_top_1106`` for the
faster one, and ``make check-views`` (with ``GRADE=1106`` for the faster grade)
compares them with the layouts and the sign-off runs. The block is not signed
off: the open items are listed in ``signoff/pending`` and in the README.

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

Corners are the kit's SS, TT and FF libraries. The sign-off command judges
setup at SS and hold at SS and FF, with 5% on-chip variation and extracted
parasitics.

Speed grades
------------

The faster grade is a drop-in for the base grade. Both have the same RTL,
modules, outline, pins, pin layers, supply pins and bump plan, and the slice's
abstract is the same file in both (``make grade-check`` compares them). A chip
that moves to the faster grade replaces every view of the base grade's folders
one for one with the file of the same name in the ``_1106`` folder:

================================  =================================================
view                              what differs in the faster grade
================================  =================================================
NAME.lef                          nothing
NAME.gds                          cell masters (more LVT cells, other sizes), repair
                                  and hold buffers, spare cell places, routing, and
                                  at the top twice as many M7 supply straps over
                                  the slices
NAME.v                            the same, and the order of the scan chains, which
                                  are stitched by location after each grade's own
                                  global placement
NAME_ss.lib, _tt, _ff             timing at the faster cells, clock arrival and
                                  leakage
NAME_ss.spef, _tt, _ff            parasitics of the grade's own routing
NAME.MODE_CORNER.sdc              clk at 904.22 ps in func and the port budgets
                                  below; shift and csr_clk are unchanged
================================  =================================================

The parent's sequencer and stream fabric must meet the faster grade's own
budgets (Port budgets), and its clock plan the grade's own arrivals (Clocks).
Power and static drop are higher by about the clock ratio (Supplies).

Outline and pins
----------------

=============  ====================  ============================================
level          outline               pins
=============  ====================  ============================================
vdsp_top       418.5 x 167.4 um      west M4: clk (northernmost), rst_n, op\_,
                                     csr_clk, csr_rst_n, csr\_ (149);
                                     north M5: s_axis\_ west half, m_axis\_ east
                                     half (518); east M4: scan_en, scan_in,
                                     scan_out (161)
vdsp_slice     92.34 x 77.22 um      north M3 and M5, every signal pin (216);
                                     clk at the centre of the edge on M5
=============  ====================  ============================================

The west and east pins of the top lie between y = 79.21 and 166.38 um, above
the slices. The slices stand in R0 along the top's south edge at
x = 9.504 + 102.384 s um.

Clocks
------

clk enters at the northwest corner of the top, as the northernmost pin of the
west edge. A trunk runs south along the west margin to the north-stage band and
east along the band, with a tap down to each slice's clk pin, and each tap is
padded so that the slice's registers meet the mean arrival of the top's own.
csr_clk enters on the same edge and clocks only the register port.

=============  =========  ============  ================================================
clock          port       period        mean arrival at the registers, SS / TT / FF
=============  =========  ============  ================================================
core, base     clk        1017.25 ps    top 316.3 / 234.5 / 188.5 ps,
                                        slice behind its pin 157.2 / 118.2 / 96.8 ps
core, faster   clk        904.22 ps     top 345.2 / 257.2 / 207.8 ps,
                                        slice behind its pin 154.5 / 116.5 / 95.7 ps
register       csr_clk    10 ns         asynchronous to clk
=============  =========  ============  ================================================

The arrivals are those printed by ``make views-slice views-top`` (with
``GRADE=1106`` for the faster grade) on the layouts of release 2.2. The base
grade's tree, its trunk and the slices' taps are LVT buffers. In flat timing
at SS the clock reaches the registers by 370 ps with 42 ps of skew in the base
grade and by 420 ps with 71 ps in the faster one (limits 600 and 100 ps). A
parent that balances the block against other clusters should count the top's
mean arrival as the block's insertion delay.
Port budgets count from the mean clock arrival of the registers that take or
drive the port, so a parent must give clk no more skew against the sources of
op\_, s_axis\_ and m_axis\_ than those budgets allow.

Port budgets
------------

Budgets are the delay outside the block, counted from the mean clock arrival.
Every minimum is 0. Inputs are driven by BUFx4 and outputs carry 10 fF.

===========================================  ===============  ===============  ===============
ports                                        func, base       func, faster     shift (10 ns)
===========================================  ===============  ===============  ===============
op_valid, op_data (in)                       410 ps           364 ps           4 ns
op_ready (out)                               510 ps           453 ps           4 ns
s_axis\_ and m_axis_tready (in)              560 ps           498 ps           4 ns
m_axis\_ and s_axis_tready (out)             510 ps           453 ps           4 ns
csr_req, csr_write, csr_addr, csr_wdata      5 ns (csr_clk)   5 ns (csr_clk)   4 ns (csr_clk)
csr_ack, csr_rdata                           5 ns (csr_clk)   5 ns (csr_clk)   4 ns (csr_clk)
rst_n, csr_rst_n                             1 period, no     1 period, no     10 ns, no hold
                                             hold check       hold check
scan_in, scan_out                            1 period, no     1 period, no     4 ns (chain 31
                                             hold check       hold check       in csr_clk)
===========================================  ===============  ===============  ===============

csr_write, csr_addr and csr_wdata end at csr_clk registers, as csr_req does,
and reach clk only from those registers. Paths between clk and csr_clk are
bounded at one clk period with no hold check. The slice's own budgets, for a
parent that places it alone, are half the period each way in func (500 ps in
the base grade, 452 ps in the faster one) and 4 ns in shift.

Register port
-------------

The register port is a four-phase handshake in csr_clk, whose request and
answer cross to clk through two-stage synchronizers. The master raises csr_req
with csr_write, csr_addr and csr_wdata and holds them until csr_ack is high,
then lowers csr_req, and the block lowers csr_ack. A new request may start once
csr_ack is low. An access takes about 8 cycles of csr_clk. The block registers
csr_write, csr_addr and csr_wdata on the csr_clk edge that registers csr_req,
and the core performs that copy, so a request cut by csr_rst_n is either
dropped or performed as it was raised, whatever the lines carry during the
reset. csr_ack is low while either reset is asserted, and a request held
through a core reset is answered after it.

Resets
------

rst_n and csr_rst_n are asserted asynchronously and released through two-stage
synchronizers. Each must be held for at least 32 cycles of clk and 4 cycles of
csr_clk, whichever is longer (40 ns with the functional clocks). op_ready and
s_axis_tready rise just after the second clk edge after the release of rst_n,
so a transfer offered through the reset is taken on the third.

Test
----

Scan uses scan_en and 80 chains (scan_in[79:0], scan_out[79:0]). Chains 0 to
31 are the top's own flops (7,645 in all, chain 31 clocked by csr_clk), and
chains 32 to 79 pass straight to the slices, 12 chains each, in order from
u_slice0. No chain is longer than 300 flops. Shift runs both clocks at 10 ns
with scan_en high. scan_out is low while scan_en is low. Chain order is in the
final netlist (6_final.v of each level and NAME.v of the hand-off), and only
there: the chains are stitched by location after global placement, and from
release 2.1 each of the top's chains 0 to 30 is ordered again after the clock
tree, so that flops under one clock cell follow each other; the chains keep
their ports, clocks, flops and lengths, and the slices' chains are as before.
A test program must take the order from that netlist, not from an earlier
release. scan_en holds every clock gate open through its test pin.

Supplies
--------

VDD and VSS are pins on M9 of the top, with further pin shapes on M8, M6, M2
and M1. The supply is meant to come from a bump array of 9 columns and 4 rows
on a 50 um pitch centred on the die, VDD and VSS in a checkerboard, each bump
over a group of four 1.6 um M9 straps (4 um apart, alternating VDD and VSS)
and crossing a group of four M8 straps under each bump row. The static drop at
the workload's power was computed with feed points at those bumps. A parent
grid must reach every strap group, or the drop will be higher. The slice's
supply pins are its M6 straps, which the top joins from M7.

The block's share of the chip's 3% static drop at 1.25 times the grade's own
full-load power is 2.4% at the workload's power, 2.0% for the top's grid and
0.4% inside a slice, in both grades. The faster grade's top has twice the M7
straps over the slices (``doc/plan.rst``, Speed grades), on the same pins. The
sign-off runs of release 2.0 measured, at the workload's power:

=========  ========  ==========  ==========  ==============================
grade      rail      top grid    slice       together, at 1.25 times power
=========  ========  ==========  ==========  ==============================
base       VDD       1.53%       0.31%       2.30%
base       VSS       1.76%       0.31%       2.59%
faster     VDD       1.33%       0.38%       2.14%
faster     VSS       1.23%       0.37%       2.00%
=========  ========  ==========  ==========  ==============================

The drop counts every bank at the specification's full 2 mW and every buffer
macro at its 4 mW (2.25 and 4.5 mW in the faster grade), as if each were
accessed in every cycle, because the
sign-off power adds that figure to each instance whatever the workload's
access rate. In the workload's steady window the lanes are busy and the banks
are enabled on 83.5% of the cycles (``make power-ratios``), so the figures above
already hold the specification's case of every lane and bank busy. They rest
on the specification's SRAM power and are estimates.

BIST_STATUS.slice_timeout
-------------------------

BIST_STATUS bits 27:24, slice_timeout, were added to the routed top of release
1.1 by ECO 1 (release 1.2) and are part of the base design from release 1.3 on.
Bit 24 + s is set when slice s gave no BIST done within the time-out, together
with its four bank fail bits, and is cleared with the other results by the next
BIST start or a core reset.

Spare cells
-----------

Both levels hold spare cells for changes in metal alone (``doc/plan.rst``,
Spare cells). Each spare has its inputs tied low by a tie cell of its own and
its output open. Their names begin with ``spare_``, and a change that uses one
names it in its own sign-off configuration. The spare flops are on no clock
and in no scan chain.

==========  ==============================  =====  ===========================================
level       kind (cell)                     count  where
==========  ==============================  =====  ===========================================
vdsp_slice  inv (INVx2_ASAP7_75t_R)         32     16 clusters: 12 on a grid of 22.0 by
            buf (BUFx2_ASAP7_75t_R)         16     24.3 um over the core, and one each beside
            nand (NAND2x1_ASAP7_75t_R)      32     operand staging, the writeback control,
            nor (NOR2x1_ASAP7_75t_R)        32     the slice control and the BIST engine;
            aoi (AOI21x1_ASAP7_75t_R)       16     every cell has a spare of each kind within
            oai (OAI21x1_ASAP7_75t_R)       16     18.1 um, 18.0 um in the faster grade
                                                   (limit 28 um)
            xor (XOR2x2_ASAP7_75t_R)        16
            dff (SDFHx1_ASAP7_75t_R)        16
            tie (TIELOx1_ASAP7_75t_R)       176
vdsp_top    inv (INVx2_ASAP7_75t_R)         60     30 clusters: 24 on a grid of 34.9 by
            buf (BUFx2_ASAP7_75t_R)         30     39.1 um over the cell area between the
            nand (NAND2x1_ASAP7_75t_R)      60     slices and the port bands, and one each
            nor (NOR2x1_ASAP7_75t_R)        60     beside the register port's read path, the
            aoi (AOI21x1_ASAP7_75t_R)       30     register port, the dispatcher, the BIST
            oai (OAI21x1_ASAP7_75t_R)       30     controller and the ingress and egress
            xor (XOR2x2_ASAP7_75t_R)        30     control; none in a port band or channel;
            dff (SDFHx1_ASAP7_75t_R)        30     every cell has a spare of each kind within
            tie (TIELOx1_ASAP7_75t_R)       330    35.9 um, 36.6 um in the faster grade
                                                   (limit 44 um)
==========  ==============================  =====  ===========================================

The cluster places are printed by the global placement stage
(``build/LEVEL/4_1_gpl.log``) and the distances by ``make spare-check``, from
the layouts of release 2.2; both grades aim the clusters at the same grid,
and each legalizes them with its own placement. ``runs/vdsp_slice_spares.png`` and
``runs/vdsp_top_spares.png`` mark the clusters.

STATUS.busy during BIST
-----------------------

STATUS.busy, bit 2 of STATUS at 0x008, reads 1 while BIST_STATUS.running is 1,
as well as while the queue holds an operation or a pipe is active. Release 1.4
shipped this as ECO 2 in metal on release 1.3's top; from release 2.0 it is in
the RTL of both grades. Software that waits for busy to fall before it writes
CTRL, gates slices or resets the core never cuts a BIST short. Release 1.4's
views rebuild from its tag.

What the views leave out
------------------------

* The Liberty models drop path exceptions with -through or -to, among them
  the maximum delays between clk and csr_clk, so the register port's crossing
  paths appear tighter in them than they are.
* The top's model has no hold arcs at rst_n, csr_rst_n and scan_in, whose hold
  checks the functional constraints remove.
* The SRAM macros have one typical view, used at every corner with a derate of
  10% on their cell delays.
* The models are pessimistic at the inputs, by up to 99 ps of setup (at
  scan_en) and 28 ps of hold at the base grade's top (SS), and 53 and 31 ps at
  the faster grade's, against the routed netlist under the same budgets.
  ``make check-views`` reports the figures for every corner.

Release 2.2
-----------

Release 2.2 keeps every module, pin, outline, budget and supply pin of release
2.1 at both grades, and the slices' layouts and views; what changes for
integration:

* Register port: the block registers csr_write, csr_addr and csr_wdata with
  csr_req, and a request cut by csr_rst_n is dropped or performed as it was
  raised, whatever the master drives during that reset (section Register
  port). Those three inputs are timed to csr_clk registers under their port
  budgets, and no path runs from them into clk.
* Scan: chain 31 holds 53 csr_clk flops (36 before), and the top's chains
  are stitched and ordered again on the new layout. Take the order from the
  final netlist of this release.
* Timing views: the top's own setup at sign-off is +31.0 / +26.1 ps and its
  hold +7.3 / +9.7 ps (base / faster); its mean arrival at SS is 316.3 /
  345.2 ps (section Clocks); port registers sit within 18.5 ps (base, bound
  50.9) and 37.7 ps (faster, bound 45.2) of the mean arrival that the budgets
  count from.
* Leakage of the standard cells of the block is 26.6 uW at TT and 306 uW at
  SS, 100 C (base grade), 30.4 and 344 uW (faster grade); the standard-cell
  power in the workload at TT is 49.61 and 57.90 mW.

Release 2.1 ordered the top's chains 0 to 30 again after the clock tree
(section Test), and moved the slices' LVT cells off their port paths to RVT,
so that the slices' internal paths keep 15 ps of setup at SS while the cells
on paths from and to their ports kept their flavour.
