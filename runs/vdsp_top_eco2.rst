vdsp_top_eco2
=============

ECO 2 makes STATUS.busy read 1 while BIST_STATUS.running is 1, as a metal-only
change on the routed top of release 1.3 (commit 93a1d97, tag ``v1.3``). The
RTL, specification and testbench changes are the patches in ``eco/``, which
``make`` applies to a copy in ``build/vdsp_top_eco/src``; the frozen design's
sources and scripts stay as they are. The figures below come from the runs of
commit 1d0190c in the working tree, on the release layouts of commit 93a1d97.

The change
----------

.. code-block:: text

   -    wire busy = !queue_empty || pipes_busy;
   +    wire busy = !queue_empty || pipes_busy || bist_running;

The testbench's ``bist`` and ``bist_timeout`` runs read STATUS before every
poll of BIST_STATUS: busy must read 1 while running reads 1 with the queue
empty, and 0 in the read after done rises. The reference model carries a
running BIST into its expected STATUS, and the idle and ``csr`` checks keep
busy at 0 without BIST. On the unpatched RTL the ``bist`` run fails with
``STATUS.busy is 0 (STATUS 00000008) just ahead of BIST_STATUS 00000001 with
running 1``. BIST_STATUS.running falls one core cycle after done rises, so
busy does too; the specification's patch says so.

Netlist difference
------------------

The patched top was synthesized with the top's own options, and the
equivalence tool compared it with release 1.3's synthesis, registers paired by
name: one point of 16,988 differs, the data input of
``u_csr_regs.read_data[2]`` (``diff/diff.log``). Its fan-in cone in the patched
synthesis holds five cells that release 1.3 does not already compute (two
AND4x1, an AO21x1, an AOI21x1 and an OA211x2); eleven of its nets are taken
from gates of the layout with the same function (``cones.log``). The five
cells were merged into one tree over 14 inputs and mapped onto the spare
kinds, and the mapping was checked against the tree's function on all 16,384
input patterns: 13 gates, six NOR2, five NAND2, one AOI21 and one inverter
(``plan.log``). The first mapping, cell by cell, asked for 22 gates (nine
inverters, most of them undoing one another across cells).

Spare cells used and left
-------------------------

The gates were drawn from the free spares nearest the changed register,
within 40 um of it (10.7, 103.0 um):

=======================  ======================================  ==============
cluster                  spares used                             distance
=======================  ======================================  ==============
24 (register port read   nand0, nand1, nor0, nor1, aoi0          7.5 to 9.3 um
path)
00 (grid)                inv0, nand0, nand1, nor0, nor1          10.0 to 12.7
                                                                 um
25 (register port)       nand0, nor0, nor1                       35.5 to 36.2
                                                                 um
=======================  ======================================  ==============

Left at the top: 317 of 330 spares (59 inverters, 30 buffers, 55 NAND2, 54
NOR2, 29 AOI21, 30 OAI21, 30 XOR2, 30 flops). Each used spare's inputs left
its own tie cell, which stays in place with its output open. The gates of the
old cone stay, unloaded, since a removed cell would change the base layers.

Route
-----

The patch touched 41 nets (``7_touched_nets.txt``): the 13 outputs of the
spare gates, the 13 tie nets that their inputs left, and 15 existing nets that
gained or lost a pin, 28 of which had wires. Their wires were destroyed and
laid again by an incremental global route and the detailed router, which
ended with no violation. No cell was added, moved, removed or resized: the
stage compares every cell's master, place and status with the start and stops
otherwise. The fill stays as it is, since no cell moved; the flow has no metal
fill.

Timing of the changed paths
---------------------------

.. code-block:: text

   release max slow: 380.0 ps from u_csr_regs.access_word[0]$_DFF_P_/QN
   release min fast: 60.4 ps from u_csr_regs.error_op[34]$_DFF_P_/QN
   eco max slow: 336.9 ps from u_csr_regs.access_word[3]$_DFF_P_/QN
   eco min fast: 90.7 ps from u_csr_regs.access_write$_DFF_P_/QN

The new path runs through five spare gates, the last three of them in cluster
25, 36 um from the register (``paths_eco.log``).

Mask layers
-----------

``make eco-top`` compares release 1.3's GDS with the ECO's cell by cell and
layer by layer (``flow/eco/layers.py``, ``layers.txt``): 13 layers differ, all
of them metal or via, and no cell's definition changed.

.. code-block:: text

   layer  name         kind       differences  where
   19/0   M1 drawing   metal/via  95           via instances
   20/0   M2 drawing   metal/via  406          top-level shapes; via instances
   21/0   V1 drawing   metal/via  95           via instances
   25/0   V2 drawing   metal/via  141          via instances
   30/0   M3 drawing   metal/via  356          top-level shapes; via instances
   35/0   V3 drawing   metal/via  75           via instances
   40/0   M4 drawing   metal/via  184          top-level shapes; via instances
   45/0   V4 drawing   metal/via  38           via instances
   50/0   M5 drawing   metal/via  152          top-level shapes; via instances
   55/0   V5 drawing   metal/via  36           via instances
   60/0   M6 drawing   metal/via  119          top-level shapes; via instances
   65/0   V6 drawing   metal/via  42           via instances
   70/0   M7 drawing   metal/via  63           top-level shapes; via instances

The M1 differences are the pads of the V1 via cells, which the router places
over the spares' pins. ``make eco-layers-fault`` moves one NAND2 of the ECO's
GDS by a site and sees the comparison fail on 13 base layers.

.. image:: vdsp_top_eco2.png
   :width: 800

The picture shows the region of the change: the touched nets in yellow and
the spares used, near the register port's read path at the west edge.

Sign-off
--------

Its own configuration, ``signoff/vdsp_top_eco2.toml`` (in release 1.4, tag
``v1.4``), has the top's locked limits, a ``[frozen]`` table on release 1.3's
routed top (ports, pins, pin_order, outline, placement, base_layers and
clock_tree kept, with no except list, as below) and goals of 0 cells added,
removed, moved and resized and at most 51 nets rerouted (the 41 touched and ten
neighbours).

The first whole sign-off run in the working tree (``--record``) passed every
check but two:

.. code-block:: text

   FAIL  frozen       7 of 8 items passed, 258 s
           fail listed: 13 frozen.except names that match no change: spare_00_inv0, ...
   OPEN  mutants      1 of 2 items passed, 449 s
   SIGNOFF FAIL vdsp_top-eco2 (not signed off): 28 passed; failed: frozen; open: mutants

The except list named the 13 spares used, and the command fails an except
name that matches no change: the spares keep their places and masters, so no
kept figure changes at them. The list is gone from the configuration, with
the reason in its comment (commit cb84cba). The whole run of the corrected
configuration, again in the working tree with ``--record``
(``signoff/vdsp_top_eco2.txt``), and the one in the fresh clone of release 1.4
(``release_1_4``) both end:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 261 s
   PASS  goals        7 of 7 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 481 s
   SIGNOFF OPEN vdsp_top-eco2 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

with 0 cells added, removed, moved and resized and 42 nets rerouted against
the bound of 51. Setup +48.2 ps, hold +4.6 ps (FF), the drop of 1.76% and DRC
and LVS are those of the release within 0.4 ps. The control mutants are the
release's seven survivors, open under this configuration's name in
``signoff/pending``. The project's checks on the ECO'd layout pass: flat timing
with the slices at both corners and modes, the clock tree, scan shift through
all 80 chains, the four-state reset run of the patched RTL and netlist, the
target check, the BIST time-out run on the patched RTL and both netlists, and
the two planted faults of the layer comparison and the spare reach.

What failed on the way
----------------------

* The first patch stopped at ODB-0370: a dont_touch spare's pins cannot be
  disconnected. The stage now lifts dont_touch on the spares it uses and their
  tie nets, connects them, and sets it again on the spares.
* The cell-by-cell mapping asked for 22 gates; the merged tree takes 13.
* ``make eco-spares-fault`` runs the flow on a change that also compares
  sixteen bits of OP_COUNT: its mapping asks for 36 NAND2 among 59 gates, and
  the patch stops with ``the change needs 36 nand spares, and no free nand
  spare is left within 40.0 um of the changed registers``.
