vdsp_handoff_views
==================

``make check-views`` reads each level's hand-off views as chip integration
would and compares them with the final layout and the sign-off runs
(``flow/views/check_views.py``). The run below is on the layouts of commit
1fe8d4e, against the whole sign-off runs recorded in ``signoff.csv``.

LEF against the DEF
-------------------

=====================  ===========================  ===========================
item                   vdsp_slice                   vdsp_top
=====================  ===========================  ===========================
size                   92.34 x 77.22 um, as the     418.5 x 167.4 um, as the
                       die                          die
signal pins            216, layer and shape equal   828, layer and shape equal
                       to the DEF                   to the DEF
sides and layers       north: 105 on M3, 111 on M5  west 149 and east 161 on
                                                    M4, north 518 on M5
supply pins            14 M6 straps a net, equal    18 M9 straps a net, equal
                       to the DEF's                 to the DEF's, with shapes
                                                    on M8, M6, M2 and M1 too
obstructions           M1 to M6                     M1 to M9
=====================  ===========================  ===========================

Liberty against the routed netlist
----------------------------------

Each corner's port slacks were taken twice under the same plain budgets (every
port at the clock edge, 20 ps input slew, no load): from the routed netlist
with its SPEF, and from the timing view in a one-instance wrapper. The table
gives the largest difference, view less netlist, so a negative figure is
pessimism in the view. The check fails where the view is optimistic by more
than 1 ps, or pessimistic by more than a tenth of the period.

==========  ======  ==================  ==================  ==================
level       corner  input setup         input hold          output setup, hold
==========  ======  ==================  ==================  ==================
vdsp_slice  SS      -40.7 (scan_en)     -15.1 (scan_in[8])  -0.8, -0.2
vdsp_slice  TT      -27.1               -10.9               -0.5, -0.2
vdsp_slice  FF      -19.6               -8.5                -0.4, 0.0
vdsp_top    SS      -51.3 (scan_in[1])  -33.4 (s_axis)      -1.1, -0.7
vdsp_top    TT      -35.9               -24.6               -0.8, -0.7
vdsp_top    FF      -27.5               -19.7               +0.7, -0.2
==========  ======  ==================  ==================  ==================

The clock-to-output arcs agree within 1.1 ps. The input arcs are pessimistic,
most at the high-fanout scan inputs, so a parent that times the block from its
views keeps some margin that flat timing would not. At the top, 138 port
checks are untimed on both sides: the hold checks of rst_n, csr_rst_n and
scan_in, which the functional constraints remove, and the views leave them
out as well.

SDC against sign-off
--------------------

Each mode's hand-off SDC at SS, TT and FF was compared with the constraints
that sign-off timed at that corner (``timing/MODE/CORNER/effective.sdc``):
clocks with period and uncertainty, every port's minimum and maximum delay,
the exceptions and the case analysis. All were equal.

==========  =====  ======  =============  ==========  =============
level       mode   clocks  port budgets   exceptions  case settings
==========  =====  ======  =============  ==========  =============
vdsp_slice  func   1       430            0           1
vdsp_slice  shift  1       430            0           1
vdsp_top    func   2       1,326          9           1
vdsp_top    shift  2       1,646          6           1
==========  =====  ======  =============  ==========  =============

The reference pins of the port delays differ between the two files, since each
tool picks a register near the mean clock arrival, and are not compared.

Faults
------

``make check-views-fault`` plants three faults in copies of the slice's views,
and each fails the check:

.. code-block:: text

   FAIL 1 pins differ in layer or shape between LEF and DEF: ['bist_done']
   FAIL ss bist_done setup: view 5.0 ps optimistic
   FAIL func ss: 1 port budgets differ, e.g. [(('set_input_delay', 'bist_start', '-max'), ('clk', 400.0), ('clk', 500.0))]

Not checked
-----------

The GDS is not compared with the LEF here; sign-off's DRC and LVS read the
GDS. The SPEF files are not compared with another extraction. The Liberty
views are compared under plain budgets only, not under the port budgets,
whose reference pins the views cannot hold.
