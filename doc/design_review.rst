Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second review of the plan added six cases (S1 to
S6). Each row gives the failing case, its severity, the fix in the
specification and the testbench run (``+test=NAME`` of ``tb/vdsp_tb.sv``, or of
``tb/vdsp_slice_tb.sv`` where named) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 16-beat STORE to the egress stream with m_axis_tready low for a few
       cycles. Ten or more words are in flight on fixed-latency paths and a
       skid buffer holds two, so beats are lost or change while stalled.
     - serious
     - 12-entry egress FIFO in axis_out and 12 egress credits in the
       dispatcher.
     - ``egress``: stalls of 1 to 40 cycles at every beat position of STORE
       and BUF_OUT, and random tready.
   * - R2
     - v1 = v0 * v4 + v8 puts all three sources in one bank when a register
       lives in one bank, so the FMA takes 48 cycles.
     - serious
     - Word w of register v in bank (v + w) mod 4, with read skews db and dc.
     - ``bank_triples`` (colliding and random triples, FIGURE
       triples_cycles) and ``workload`` (FIGURE vfma_cycles).
   * - R3
     - A producer on mask 0001 with VL 48 and a consumer of its result as
       addend on mask 1111 at distance 6. Slices 1 to 3 would forward a stale
       result, and so would words past the producer's length.
     - serious
     - Forwarding selected per slice and per word.
     - ``forwarding``: dependent pairs at distances 1 to 10 with random masks
       and lengths.
   * - R4
     - An FMA on banks 1 to 3 and an independent STORE from bank 0 need two
       slice requests in one cycle through one port, so the pair takes 32
       cycles.
     - moderate
     - Separate store read port rd\_ on the slice.
     - ``store_beside_fma``.
   * - R5
     - BUF_IN of two frames to the same beats, then BUF_OUT. The kit's buffer
       model ORs writes and starts at X.
     - moderate
     - Own behavioural models of both SRAMs with plain overwrite.
     - ``buffer``: two frames through one region, four-state check of
       m_axis_tdata.
   * - R6
     - Reset with an empty queue. clk_en reset to 0 closes the root gate, and
       slice flops have only synchronous resets, so no slice is reset.
     - serious
     - clk_en resets to 1; rst_n and clk_en port registers ahead of the gate;
       gate enable is clk_en or reset.
     - ``resets`` and ``idle``; ``make xprop`` (RTL and netlist from all-X,
       gating at its reset value); sign-off gatesim from random starts; the
       slice's ``resets`` and ``bist`` runs (``tb/vdsp_slice_tb.sv``),
       which reset the slice with clk_en held low.
   * - R7
     - BIST started while slices are gated never finishes, and BIST started
       during an FMA fights the writeback for the write port.
     - serious
     - BIST is a dispatcher operation: drain, wake every slice, hand over the
       ports, hold until done.
     - ``bist``: during an FMA and a BUF_IN, and with every slice gated.
   * - R8
     - rst_n falls just after an edge at which op_valid and op_ready are high,
       and op_ready stays high to the next edge, where an operation is counted
       but discarded. Likewise for the streams and csr_ack.
     - serious
     - op_ready, s_axis_tready, m_axis_tvalid and csr_ack ANDed with their
       domain's asynchronously asserted reset.
     - ``resets``: each reset at random offsets during every handshake, with
       an assertion that no handshake completes in reset.
   * - R9
     - Registering every slice port would pipeline scan_en, so chain data
       would drive SE pins.
     - moderate
     - scan_en, scan_in, scan_out and clk are not registered; scan_en is
       buffered only.
     - ``make scan-sim-slice scan-sim-top``: flush, capture and unload
       through every chain of the final netlists.
   * - R10
     - The SRAM Liberty charges 1.345 pJ on every clock edge, about 5.3 mW a
       bank, against the specification's 2 mW.
     - serious
     - Sign-off power counts each SRAM at the specification's figure, marked
       as an estimate.
     - Sign-off power of the slice with the SRAM views' internal power
       removed and power.macro_mw at 2.0 mW a bank (macro power 8.59 mW,
       of which 8.0 mW is the specification's figure and the rest the
       views' leakage); ``make power-ratios``.
   * - R11
     - With one feed point per bump, the top's drop scales to about 3.9%
       against its share.
     - serious
     - Wide M8 and M9 straps over the bump rows and columns, feed points
       across each pad, and the split 2.0% top, 0.4% slice.
     - Sign-off IR of the top with 180 feed points a net on M9
       (``signoff/vdsp_top.power.toml``).
   * - R12
     - Channels of at most 12 um between slices and side margins under 14 um
       get no taps, so any cell there fails the tap rule.
     - moderate
     - Hard placement blockages over channels and margins.
     - ``make check-targets`` in CI: no cell in a macro or blockage, channels
       and margins under hard blockages, no row under 14 um.
   * - S1
     - FMA1 with db = 1 (va 0, vb 4, vc 1) followed by FMA2 with db = 0
       (va 0, vb 1, vc 2). The last word of FMA1 and the first of FMA2 reach
       L1 on one edge and both lanes lose a result.
     - serious
     - Every FMA has the db = 1 timing (L1 to L6 at edges 3 to 8, write at
       edge 9); with db = 0 the staging holds b one more cycle.
     - ``bank_triples``: that sequence, checked for results.
   * - S2
     - P1 (slices 0 and 1, vd 2) at cycle 0, P2 (slices 2 and 3, vd 2) at
       cycle 1, consumer with vc 2 on all slices at cycle 7. Slices 0 and 1
       read the bank before P1 writes it.
     - serious
     - The distance rules apply to every FMA in flight, per slice and word,
       checked for every word at the start.
     - ``forwarding``: two producers of one register with different masks.
   * - S3
     - Producer of VL 72 with db = 1 and consumer at distance 9: the consumer
       reads the bank on the edge that writes it and gets the old word.
     - serious
     - Bank reads of a dependent addend from distance 10 on; 7 to 9 stall.
     - ``forwarding``: producer VL 72 followed at once by its consumer.
   * - S4
     - STORE to buffer beat 0, then BUF_OUT of beat 0 one cycle later, which
       reads the old beat; 16-beat operations also meet on the single port.
     - serious
     - A transfer starts only 10 cycles after the previous transfer's last
       word, after all its bank and buffer accesses.
     - ``store_beside_fma``: STORE to the buffer followed at once by BUF_OUT
       and LOAD of the same beats.
   * - S5
     - Four STOREs to one buffer beat with masks 0001 to 1000. The effect on
       the other slices' words was not defined.
     - moderate
     - A STORE always writes or sends the whole beat, zeros outside its mask.
     - ``store_beside_fma`` and ``random``.
   * - S6
     - FMA1 va 0, vb 1, vc 5 (db 0, dc 2) then FMA2 va 3, vb 4. One idle
       cycle does not clear the conflict with FMA1's last c reads.
     - serious
     - The full conflict check is repeated after each idle cycle; at most two
       idle cycles.
     - ``bank_triples``: that sequence, checked for results and cycles.

Changes after RTL freeze
------------------------

Each change to ``rtl/`` after the freeze gives its reason and the run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 30 27

   * - id
     - change
     - reason
     - covered by
   * - C1
     - BIST_STATUS bits 27:24 (slice_timeout): the slice whose BIST done
       never came, set with its four bank-fail bits when the time-out fires
       (``top_bist.v``, ``csr_regs.v``, ``vdsp_top.v``).
     - Release 1.2 shipped this function as a functional ECO on the routed
       top of release 1.1. A new base layout (release 1.3, with spare
       cells) must carry the function already shipped, so it is taken into
       the RTL that is laid out. The slice's RTL does not change.
     - ``bist_timeout`` (a forced slice port, ``make bist-fault-sim``); every
       BIST run checks bits 27:24 at 0 while every slice answers.
   * - C2
     - STATUS.busy also reads 1 while BIST_STATUS.running is 1
       (``csr_regs.v``, one term of the busy expression).
     - Release 1.4 shipped this function as a metal-only ECO on spare cells
       of release 1.3's routed top. A new layout of either speed grade must
       carry the function already shipped, so it is taken into the RTL that
       is laid out, with the specification's text and the testbench checks
       of that release. The slice's RTL does not change.
     - ``bist`` and ``bist_timeout``: a STATUS read ahead of each
       BIST_STATUS poll that shows running must show busy (fails on the RTL
       without the term).
   * - C3
     - The register port registers csr_write, csr_addr[11:2] and the used
       bits of csr_wdata in csr_clk on the edge that registers the request,
       and the core takes that copy instead of the ports (``csr_regs.v``,
       17 flops and a clock gate).
     - A register-port reset that meets a request just taken by the core
       made the core perform the lines that the master drove during the
       reset: a write of CTRL that was never requested, or a BIST start
       that clears every vector register and the buffer. No port may accept
       a transfer while the logic behind it is in reset. The slice's RTL
       does not change.
     - ``resets``: in every register-port reset the master drops csr_req
       and drives a write of CTRL, and the handshake sweep meets each clk
       cycle of a port reset alone with a write (fails on the RTL without
       the copy: CTRL 000000a0 after a reset in clk cycle 11); the sign-off
       crossings check takes the copy as a qualified crossing.

Speed grade review
------------------

The faster grade (``doc/plan.rst``, Speed grades) changes the architecture's
clock, budgets and power, so its plan was reviewed the same way, against the
requirements, before the first closing run. Each row gives the failing case,
its severity, the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A faster-grade netlist 2.2 um2 larger than the base grade's (six more
       SDFHx1). The slice's cells, scan swap and banks take 3,391.8 um2, and
       at 53% the core steps one site wider beyond 3,393.9 um2, so the slice
       becomes 92.394 um wide, its east pins and abstract change, the slices'
       pitch at the top grows from 102.384 to 102.816 um and three slices
       move by up to 0.864 um, with the bumps and feed points. The outline
       goals (6,480 and 7,220 um2) do not catch it.
     - serious
     - The faster grade takes the base grade's netlist and scanned floorplan
       as they stand and never derives its outline.
     - ``make grade-check`` (netlists byte for byte, slice abstracts, each
       level's die, rows, pins, fixed instances and supply nets) and
       ``make grade-check-fault`` (a slice one site wider must fail).
   * - G2
     - An RTL change as the grade's last lever changes the base grade too,
       since both share one RTL and the faster grade takes the base grade's
       netlist and floorplan.
     - serious
     - An RTL change is a new release of both grades, reviewed again and
       closed at both periods. None was needed.
     - ``make grade-check`` (the netlists are equal).
   * - G3
     - The top's drop was 1.76% of its 2.0% share at 983.04 MHz. With the
       same activity a cycle, the current grows by 1105.92 / 983.04, to
       about 1.98%, and any more power from repair or LVT leakage breaks the
       top's share.
     - serious
     - The drop is measured on the faster grade's layout: 2.02% at a slice's
       VSS node on the base grade's grid. The faster grade's M7 straps over the
       slices are twice as dense, with the same power pins.
     - sign-off ``ir`` of ``vdsp_top-1106`` and ``vdsp_slice-1106``
       (``runs/vdsp_grade_1106.rst``).
   * - G4
     - The plan gave the external budgets' change (46 to 62 ps) as the
       port paths' loss; inside the block the paths lose 51 to 67 ps (op\_
       inputs 607 to 540 ps, s_axis\_ inputs 457 to 406 ps, outputs 507 to
       451 ps). The +20 ps port target was printed by the flat check but not
       judged.
     - minor
     - Plan corrected; the flat timing check fails a stream or operation port
       path under +20 ps.
     - ``make flat-timing`` at both grades; ``make flat-timing-fault``.
   * - G5
     - For chip integration the faster views are not a plain swap: the
       sequencer and fabric must meet 364, 498 and 453 ps, the port budgets
       count from the grade's own clock arrival, and the netlist, GDS, SPEF
       and scan-chain order are the grade's own.
     - minor
     - ``doc/integration.rst`` gives both grades' budgets, arrivals and
       views side by side.
     - ``make GRADE=1106 check-views``.
   * - G6
     - Figures in the specification that follow the period were given only
       for the base grade: the clock, the BIST time-out (14.8 us rather than
       16.7 us), and the port register skew bound (45.2 ps rather than
       50.9 ps).
     - minor
     - Both grades' figures in ``doc/plan.rst`` and ``doc/interface.rst``.
     - sign-off ``bench`` of both grades' configurations, which run the
       testbench at each period; ``make GRADE=1106 bist-fault-sim``.
   * - G7
     - The plan put the bumps at x = 13.516 + 50 i um, which puts the east
       column's pad outside the die; the floorplan centres them at
       x = 9.25 + 50 i, y = 8.70 + 50 j um.
     - minor
     - Plan corrected.
     - the feed points written by ``flow/top/feed_points.tcl``
       (``signoff/vdsp_top.power.toml``).
