vdsp_top_eco1
=============

ECO 1 adds BIST_STATUS.slice_timeout (bits 27:24) to the routed top of release
1.1 as a functional ECO. Bit 24 + s is set when slice s gave no BIST done
within the time-out, in the same cycle in which its four bank bits are forced
to 1, and is cleared with the other results by the next start or a core reset.
The change lies in ``u_top_bist`` (a 4-bit register) and in the read data of
``u_csr_regs`` (word 9). The slice and its views are unchanged.

The frozen RTL and scripts stay as they are. The RTL and specification changes
are patches (``eco/rtl.patch``, ``eco/doc.patch``) that ``make eco-top``
applies to copies in ``build/vdsp_top_eco/src``. The patched top is synthesized
with the top's options, and the ECO is then laid into the released routed
database ``build/vdsp_top/6_final.odb`` by script (``flow/eco/``). From the
patched RTL to the GDS and the views the run took 1 minute 41 seconds on four
threads.

Metal-only was not possible. The release has no spare cells, and the change
needs four new registers and the gates that set them, so the base layers
change.

Netlist difference
------------------

The equivalence tool compared the frozen and the patched synthesis with the
registers paired by name, after the four registers that only the patched one
has were cut out of both netlists. It found four points out of 16,980:

.. code-block:: text

   Found difference for PO: u_csr_regs.read_data[26]$_DFF_P_:data (index 0)
   Found difference for PO: u_csr_regs.read_data[24]$_DFF_P_:data (index 1)
   Found difference for PO: u_csr_regs.read_data[25]$_DFF_P_:data (index 2)
   Found difference for PO: u_csr_regs.read_data[27]$_DFF_P_:data (index 3)
   eco_diff: 4 points differ, of 16980 compared

The new registers are ``u_top_bist.slice_timeout[3:0]``. The patch takes the
fan-in cone of each of the eight registers from the patched synthesis and stops
at registers, macros and ports, and at any net that the frozen synthesis
already computes. Such a net is found by its structure, or by its exact truth
table over the registers that it depends on (up to 20 of them). Copying the
cones whole would have taken 88 gates, stopping at equal structure 54, and
stopping at equal functions 26. Fifteen nets of the released layout are taken
over, and 13 register outputs form the edges of the cones.

=========================  ======  =============  =========
cell                       new     slice_timeout  read data
                           flops   cones          cones
=========================  ======  =============  =========
SDFHx1_ASAP7_75t_R         4
OA33x2_ASAP7_75t_R                 4
OR2x2_ASAP7_75t_R                  4
NOR2x1_ASAP7_75t_L                 1
OA211x2_ASAP7_75t_R                               2
OA22x2_ASAP7_75t_R                                2
OA331x1_ASAP7_75t_R                               2
OA332x1_ASAP7_75t_R                               2
INVx1_ASAP7_75t_R                  4              4
INVx1_ASAP7_75t_L                  1
total, 30 cells            4       14             12
=========================  ======  =============  =========

The old inputs of read_data[27:24] lose their last load. The 12 gates that fed
only them stay in place without a load, since removing them would count as
removed start cells: ``rebuffer7818``, ``rebuffer7819``, ``_20977_`` to
``_20986_``.

Placement, clock and scan
-------------------------

Each new cell was placed at the mean place of the cells that its nets reach,
over 30 rounds, and legalized by the detailed placer with every start cell
locked. The fillers in a window of 4 um around each target were taken out
first, and those that no new cell covers were put back under their own names
(15,926). The 150 that new cells cover stay out, and 20 new fillers close the
gaps beside the new cells. No start cell moved, and the largest move from a
target was 0.74 um.

The new registers join ``clknet_leaf_62_clk``, the leaf of their nearest
``u_top_bist`` register on the core clock (``bank_fail[6]``), and take its scan
enable. They are stitched into chain 5 after ``bank_fail[6]`` and ahead of
``bank_fail[5]``, which brings the chain from 245 to 249 flops. The project's
scan check traces and shifts every chain of the ECO'd netlist:

.. code-block:: text

   trace: 80 of 80 chains whole, 17016 of 17016 scan flops, lengths 36 to 249
   chain 5: 249 flops, inverting, flush 512/512, load 3984/3984, capture 3984/3984, 242 flops clocked in a capture
   SCAN PASS

Route and timing
----------------

The 65 touched nets (the 30 outputs of the new cells and the 35 existing nets
that gained or lost a pin) lost their wires in an incremental global route,
and the detailed router laid them again in 6 iterations, from 6 violations to
none. No repair was needed. The paths through the new cells keep a wide margin
on the stage's own extraction:

.. code-block:: text

   new paths, func max at slow: 252.7 ps
   new paths, func min at fast: 45.9 ps
   new paths, shift min at fast: 45.9 ps

The sign-off figures of this layout stand beside those of the release's own
whole run on the start database:

==============================  ================  ================
figure                          release 1.1 top   ECO 1
==============================  ================  ================
placed cells, fill left out     32,683            32,713
registers                       7,630             7,634
cell area (um2)                 5,123.1           5,127.1
setup slack, func SS (ps)       +30.9             +30.9
setup slack, func FF (ps)       +225.4            +225.9
hold slack, func FF (ps)        +10.3             +10.5
hold slack, shift FF (ps)       +9.3              +9.7
clock skew (ps)                 80.3              80.3
port skew, func SS (ps)         25.9              25.9
wire length (um)                396,991           397,512
router violations               0                 0
chain 5 (flops)                 245               249
==============================  ================  ================

The ten sinks of ``clknet_leaf_62_clk`` arrive 4.2 to 4.9 ps later at SS with
the four new loads, and no other sink moves by more than 0.1 ps. The new
registers are clocked at 377.2 ps, against a mean of 376.4 ps.

Sign-off
--------

``signoff run signoff/vdsp_top_eco.toml --only
lock,design,size,equiv,rtl,structure,frozen,placement,routing,slack,clocks,electrical
-j 4`` passed every check it ran, in 13 minutes:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 61 s
   PASS  rtl          6 of 6 items passed, 212 s
   PASS  placement    4 of 4 items passed, 219 s
   PASS  frozen       7 of 7 items passed, 224 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  electrical   13 of 13 items passed, 349 s
   PASS  slack        42 of 42 items passed, 350 s
   PASS  routing      6 of 6 items passed, 767 s
   PASS  clocks       16 of 16 items passed, 798 s
   SIGNOFF PARTIAL vdsp_top-eco1 (not signed off): 12 passed; not run: bench, coverage, ...

The frozen figures are cells_added 30, cells_removed 0, cells_moved 0,
cells_resized 0 and nets_rerouted 67, within the configuration's goals (a run
of frozen and goals alone passed all four). The frozen check leaves fill out of
its counts, so the 150 fillers under the new cells do not count as removed
cells. The configuration is named ``vdsp_top-eco1`` and includes the top's
locked limits, and the lock check passed with that name as with the file's own.

The first run of the ECO, on the release database as it stood before its last
rebuild, failed clocks on one port register:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.054011 ns (at most 0.050863), u_axis_out.read_ptr[1]$_DFFE_PP_/CLK at 0.4498, mean 0.3958; 1 of 2086 port registers over

The release's own whole run failed it in the same way, with the same arrival at
that register, so it came with the start and not from the patch. The ECO was
run again on the rebuilt release, whose port skew is 25.9 ps, and passes.

The whole sign-off run of ``signoff/vdsp_top_eco.toml`` (``make signoff-eco``,
with ``--record``) ends SIGNOFF OPEN with 29 checks passed and the control
mutants open (``signoff/vdsp_top_eco1.txt``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 246 s
   PASS  bench        16 of 16 items passed, 116 s
   PASS  gatesim      24 of 24 items passed, 270 s
   OPEN  mutants      1 of 2 items passed, 446 s
   PASS  ir           2 of 2 items passed, 768 s
   PASS  drc          3 of 3 items passed, 1152 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN vdsp_top-eco1 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

Frozen found no change of ports, pins, pin order, outline, placement or clock
tree beyond the four new sinks, and the goals hold: cells_added 30 (at most
30), cells_removed 0, cells_moved 0, nets_rerouted 67 (at most 75). Setup
+30.9 ps and hold +9.7 ps, the drop 1.55% (VDD) and 1.78% (VSS), as in the
release. The bench with the testbench patch (``eco/tb.patch``) passes on the
patched sources and on both netlists. The control mutants stand where the
release's do, with the same seven survivors (91, 94, 95, 96, 99, 101 and 107
in this draw, at the lines of the patched files), listed under the
configuration's own name in ``signoff/pending``. As in the release, the design
bench has no time-out run: the command's mutant runs fail with no mutant on
when a bench forces a slice port, since their design is flattened.

The project's own checks on the ECO'd layout passed (``make eco-checks``):
flat timing with the slices (setup +21.3 ps, port inputs +28.8 ps, hold +10.9
ps at FF), the clock tree (insertion 352 to 435 ps at SS, skew 83 ps, 46 ps at
FF), scan shift and capture through all 80 chains (17,016 flops), the
four-state reset run of the patched RTL and of the netlists (0 X samples) and
the floorplan and scan target check (736 passed).

BIST time-out
-------------

A fault-free slice never reaches the time-out, so the new bits are tested by
forcing slices silent at their ports, in a run of its own (``make
bist-fault-eco``, as ``make bist-fault-sim`` for the release). It passed on the
patched RTL, on the patched synthesis and on the routed netlist of the ECO:

.. code-block:: text

   bist_fault_final: BIST with slices 1010 silent and 0100 failing 1101: done 16309 to 16515 cycles after the start
   bist_fault_final: BIST with slices 0101 silent and 1010 failing 1111: done 16308 to 16524 cycles after the start
   bist_fault_final: BENCH PASS

Without the testbench patch the same run read the new bits where the old bench
expected zeros, on the RTL and on the routed netlist alike:

.. code-block:: text

   BIST with slices 1010 silent: BIST_STATUS 0a0fdf06, expected 000fdf06
   BIST with slices 0101 silent: BIST_STATUS 0500f0f6, expected 0000f0f6
