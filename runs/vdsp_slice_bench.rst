vdsp_slice_bench
================

The slice's design bench is now ``tb/vdsp_slice_tb.sv``, a bench of the slice
on its own ports written from ``doc/interface.rst`` and ``doc/plan.rst``. Until
commit 3cd4000 the slice's configuration named the top's bench, with the slice
as ``dut.u_slice0``, and reached the control-logic mutant bar only with the
earlier port-level bench as an extra bench. A release counts the design bench
alone, and on it the slice caught 13 of 20 control mutants (65%).

Runs
----

Every run checks every output in every cycle after the reset has acted:
st_valid exactly on the edge where a STORE's data is due, st_data against the
reference arithmetic, bist_done and bist_fail, and scan_out low with scan_en
low. Inputs change at 10% of the period and outputs are sampled at 90%.

=========================  ======  =================================================
run                        cycles  adds
=========================  ======  =================================================
workload                   3,977   220 word FMAs back to back on both lanes, operands
                                   in all four banks, a STORE or LOAD beside every
                                   pair; sets the power window
operations, seeds 1 to 3   ~10k    random legal schedules of every skew and flag,
                                   forwarding at distance 6, STOREs beside FMAs,
                                   clock stops
skews                      7,870   all 20 skew and shared-read cases, all 36 skew
                                   pairs back to back, LOAD, FMA and STORE at the
                                   earliest cycle the rules allow
bist                       13,947  six complete runs of 776 cycles, starts after a
                                   reset, behind queued work and after done, two
                                   runs cut by a reset
resets                     8,778   rst_n in mid-traffic with clk_en high and low, an
                                   operation in the first allowed cycle
gating                     4,588   30 clock stops of 1 to 40 cycles with noise on the
                                   word inputs, an operation 2 cycles after clk_en
=========================  ======  =================================================

The eight runs take 0.4 s in the sign-off run, and all eight pass in the
four-state simulator as well.

Figures
-------

From the whole sign-off run of commit b9f1cec with ``--record`` (SIGNOFF PASS,
28 checks passed):

=================================  ==========================================
figure                             value
=================================  ==========================================
line and branch coverage           100% (328 of 328), 100% (79 of 79)
mutants, all modules               29 of 30 (96.7%, at least 85%)
mutants, control logic             15 of 20 (75%, at least 70%)
netlist simulation                 16 of 16 runs on both netlists, three
                                   random starts and all ones
power, workload window             20.19 mW (SRAMs at 2 mW a bank, estimate)
static IR drop                     0.32% (limit 0.4%)
=================================  ==========================================

The power window is the steady part of the workload run, between the
``workload_start_ns`` and ``workload_end_ns`` figures that it prints. Over
the whole run, with its loading preamble, the same bench gave 19.0 mW.

Survivors
---------

None of the six survivors changed any port value over all eight runs, compared
cycle by cycle against the unmutated design.

======  ===========================  ==========================================
mutant  place                        change
======  ===========================  ==========================================
12      rtl/rf_1r1w_128x64.v:11      bank 1 read enable held at 1: extra reads
                                     of an idle bank that no output uses
106     rtl/bank_set.v:45            bank 3 read-port request held at 1, the
                                     same
91      rtl/slice_bist.v:82          BIST descending order held at 0: a
                                     fault-free memory gives the same results in
                                     either order
105     rtl/slice_bist.v:67          BIST read launch inverted: timing, results
                                     and cleared rows unchanged
92      rtl/slice_ctrl.v:308         s1_c_dc1 held at 1, with no difference
                                     over 1,100 STOREs beside FMAs
102     rtl/slice_ctrl.v:326         s2_c_dc1 held at 1, the same
======  ===========================  ==========================================

Release
-------

``signoff run signoff/vdsp_slice.toml --release`` on this bench, before the
figures were recorded, ended SIGNOFF FAIL with 28 checks passed and only
``record`` failed, because ``runs/signoff.csv`` still held the figures of the
former layout and bench. The release run from a fresh clone is recorded in
``release_1_0.rst``.
