vdsp_slice_port_tb
==================

The slice's control-logic mutants stood at 13 of 20 with the top's testbench
alone, which reaches the slice only through the dispatcher's schedules. Three
of the survivors change the slice's own ports under inputs that the interface
allows but that the dispatcher happens never to send in the twelve runs: a
reset with clk_en low, bist_done between a new start and completion, and a
store on the bank of a forwarded addend in the cycle the addend would have
been read.

``tests/slice/slice_port_tb.sv`` drives vdsp_slice on its ports, with a
dispatcher model that keeps the bank, skew and distance rules, and checks
st_valid, st_data, bist_done, bist_fail and scan_out in every cycle. It is an
extra bench of ``signoff/vdsp_slice.toml`` with two runs (operations with
seed 1, and bist_reset), each under 0.1 s in Verilator.

The whole sign-off run of the slice at commit 7ce18dc (``make signoff-slice``,
layout unchanged from ``vdsp_slice_route_c``) ended SIGNOFF PASS with 28
checks passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 228 s
           note: control: 65.0% by the design's own bench alone, which is what binds at a release
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS vdsp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=========================  ===================  ===================
item                       top bench alone      with the port bench
=========================  ===================  ===================
mutants, all modules       28 of 30 (93.3%)     29 of 30 (96.7%)
mutants, control logic     13 of 20 (65%)       15 of 20 (75%)
slice verdict              SIGNOFF OPEN         SIGNOFF PASS
=========================  ===================  ===================

Five control survivors remain. None shows at a port with a fault-free memory
model or with the dispatcher's schedules: the BIST read order and its read
suppression, two addend skew bits held at 1 (they add loads of the addend
hold register, which no such word reads) and a bank read request held on. At a release only the design's
own bench counts, and it catches 65%, so the slice would not meet that bar
there.
