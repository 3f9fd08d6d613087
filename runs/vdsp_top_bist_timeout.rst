vdsp_top_bist_timeout
=====================

The top's BIST has one error path: a slice that never reports done is failed
on all four banks when the time-out expires, so that BIST ends and software
sees the fault. No run reached it, and two control-logic mutants there
survived the sign-off command's mutants check: 95 (``rtl/top_bist.v:164``,
``!slice_seen[i]`` stuck at 1, which also fails the slices that did answer)
and 100 (``rtl/top_bist.v:128``, the time-out stuck at 0, so that done never
rises).

Specification and test
----------------------

``doc/interface.rst`` now states the outcome: the silent slice's four bank
bits and BIST_STATUS.fail are set, the other slices keep their own results,
running stays 1 until then, and done rises 16,385 core cycles after the
engines start, 16,385 to 16,400 cycles after the start reaches the core. The
top's bench has a run ``bist_timeout``: two BISTs from an idle block with two
slices silent each (every slice silent once), one answering slice with a
forced fail pattern, then a clean BIST that must pass. It reads BIST_STATUS
every 1,000 cycles and back to back near the time-out, and checks running,
done, the window, every bank bit and the buffer bits.

A slice that never answers needs a force at the slice's ``bist_done`` port.
The sign-off command's design check refuses a design bench that reaches
inside the design (``bench/inside: tb/vdsp_tb.sv:1939 bind vdsp_slice``), so
the force stands in ``tb/vdsp_bist_fault.sv``, bound into every
``vdsp_slice``, and the run is made by the project's own targets in the
simulator's two-state compiler:

.. code-block:: text

   bist_fault_rtl: BIST with slices 1010 silent: done 16309 to 16515 cycles after the start
   bist_fault_rtl: BIST with slices 0101 silent: done 16299 to 16505 cycles after the start
   bist_fault_rtl: BENCH PASS
   bist_fault_synth: BENCH PASS
   bist_fault_final: BENCH PASS

(``make bist-fault-sim``: the RTL, the top's synthesized netlist with the
slice's RTL, and the top's and the slices' routed netlists, about 30 s each.)
The window is bracketed by the register port's own timing, about 80 core
cycles a read, so it resolves about 200 cycles: it catches an early end (a
clean BIST ends after about 2,600 cycles) or a wrong count, not an error of a
few dozen cycles. ``make bist-fault-sim-fault`` releases ``bist_done``
instead of forcing it, and the run then fails (``done at most 3490 cycles
after the start reached the core``).

Mutants
-------

``make bist-fault-mutants`` puts each of the two survivors into a copy of
``rtl/top_bist.v`` (``tests/cases/bist_mutant_95.sed`` and ``_100.sed``) and
runs ``bist_timeout`` on it. Both are caught:

.. code-block:: text

   bist_mutant_95: check failed: BIST with slices 1010 silent: slice 0 bank fail bits 1111, expected 0000
   bist_mutant_100: check failed: BIST with slices 1010 silent: not done 18413 cycles after the start was answered

The command does not count them. An ``[[extra_bench]]`` with the bound force
was tried: its mutant runs use a flattened copy of the design, in which no
``vdsp_slice`` is left to bind to, so the run failed with no mutant on
(``BIST injection bound in slices 0000 only``) and the check ended in error.
The entry was taken out again. The top's control-logic mutants therefore stay
at 13 of 20 in the command's count.

The other survivors
-------------------

The command's proof for each survivor was read, and rerun where its log was
empty, with a longer CPU limit and the counterexample written out.

=========  ==============================================  ==============================================
mutant     what the proof did                              outcome at the ports
=========  ==============================================  ==============================================
91         NOT EQUIVALENT in frame 20: the only output     none: the pin differs whenever auto-gating
           that differs is the enable pin of slice 3's     stops slice 3, and nothing is sent to a slice
           root clock gate, which the proof compares as    while its clk_en is low; after clk_en rises the
           an output                                       root clock runs two edges before any operation
                                                           or BIST start reaches the slice
96         NOT EQUIVALENT in frame 0: only the enable pin  none: the sequence registers step while BIST is
           of slice 3's BIST sequence gate differs         idle, but every reader is gated by the active
                                                           or step terms, and a launch reloads them
102        stopped at the 20 s CPU limit; with 300 s,      none with the real memories: every reader takes
           NOT EQUIVALENT in frame 0 at the enable pin     the captured word one edge after the capture
           of slice 0 bank 0's capture gate                that follows its own read
107        stopped at the 20 s CPU limit; with 300 s,      none: the idle bank reads row 0 each cycle, and
           NOT EQUIVALENT in frame 0 at the bank's         the read data is taken only under the pipeline
           ``ren_in`` pin                                  bit of its own read
94         not studied                                     bit 29 of OP_COUNT, after 2^29 operations
=========  ==============================================  ==============================================

No directed run can show 91, 96, 102 or 107 at a port. Three behaviours of the
command keep them survivors, each against its own help text, and
``signoff/pending`` lists them with the reason starting 'tool:':

* The proof cuts the clock gates out and compares their enable pins as
  outputs, so a power-saving enable held open is never proved equivalent,
  where ``signoff help function`` says such an enable is covered.
* A survivor that changes only a RAM's pins while idle is set aside only for
  macros with fakeram, OpenRAM or IHP pin names; the kit's own
  ``fakeregfile_128x64`` has other names.
* Every proof line runs under ``prlimit --cpu=20`` and every spread line under
  ``--cpu=22``, in the release run and in two runs with ``patience = 4``: the
  limit does not follow patience, where the help says patience multiplies
  every tool's time-out. The proof itself needs 27
  to 36 s of CPU on this design.

What was not run: the spread analysis of 91, 96 and 102 with a longer limit
(the command deletes its model), and any change of the design, which is not
made to remove a mutant.
