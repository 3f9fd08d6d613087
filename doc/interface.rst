Bowness-VDSP interface
======================

The block has one core clock, clk, and a register port clock, csr_clk. Every
port but the register port and the clocks and resets is sampled or driven on
the rising edge of clk. The register port is sampled and driven on the rising
edge of csr_clk. Operation encoding and effects are given in ``doc/plan.rst``.

Top-level ports
---------------

=================  =====  ======  =======================================================
port               dir    width   meaning
=================  =====  ======  =======================================================
clk                in     1       core clock, 983.04 MHz (1105.92 MHz in the faster grade)
rst_n              in     1       core reset, active low, asynchronous assertion
csr_clk            in     1       register port clock, 100 MHz, asynchronous to clk
csr_rst_n          in     1       register port reset, active low, asynchronous assertion
op_valid           in     1       operation valid
op_data            in     64      decoded operation
op_ready           out    1       queue can take an operation
s_axis_tdata       in     256     ingress beat
s_axis_tvalid      in     1       ingress beat valid
s_axis_tlast       in     1       ingress last beat of a frame
s_axis_tready      out    1       ingress beat taken
m_axis_tdata       out    256     egress beat
m_axis_tvalid      out    1       egress beat valid
m_axis_tlast       out    1       egress last beat of an operation
m_axis_tready      in     1       egress beat taken
csr_req            in     1       register request, four-phase
csr_write          in     1       1 for a write, 0 for a read
csr_addr           in     12      byte address, bits 1:0 ignored
csr_wdata          in     32      write data
csr_ack            out    1       register acknowledge, four-phase
csr_rdata          out    32      read data, valid while csr_ack is high
scan_en            in     1       scan shift enable
scan_in            in     80      scan chain inputs
scan_out           out    80      scan chain outputs, low while scan_en is low
=================  =====  ======  =======================================================

Operation queue
~~~~~~~~~~~~~~~

An operation is transferred on each rising edge of clk at which op_valid and
op_ready are both high. The queue holds 16 operations. op_ready is high while
an entry is free, and does not depend on op_valid. op_data must be stable while
op_valid is high and op_ready low. op_valid may fall before the operation is
taken. An operation leaves the queue when it starts.

AXI4-Stream ports
~~~~~~~~~~~~~~~~~

Both streams follow AXI4-Stream: a beat is transferred on each edge at which
tvalid and tready are both high, and a source holds tdata and tlast while tvalid
is high and tready low. s_axis_tready depends only on the ingress buffer's
state, and m_axis_tvalid only on the egress FIFO's. Egress beats are sent in the
order of the operations that produce them, and the beats of one operation in
order. Ingress beats are consumed by LOAD and BUF_IN operations in the order
of those operations. s_axis_tready is high while the two-entry ingress buffer
has room, whether or not an operation is waiting for data, so up to two beats
are taken ahead of the operation that uses them.

Register port
~~~~~~~~~~~~~

A request is a four-phase handshake in csr_clk. The master raises csr_req with
csr_write, csr_addr and csr_wdata, and holds them until csr_ack is high. The
block raises csr_ack when the access is done, with csr_rdata valid for a read.
The master then lowers csr_req, and the block lowers csr_ack. A new request may
start once csr_ack is low. csr_rdata is zero after a write. The access is made
in the core clock domain, so a request takes about 8 cycles of csr_clk.

While the core is in reset, a request is held and answered after the reset
ends. csr_ack is low while either reset is asserted. A request cut by
csr_rst_n is dropped, or performed as it was raised if the core had taken it;
during that reset csr_write, csr_addr and csr_wdata may take any value.

Registers
~~~~~~~~~

Registers are 32 bits at word addresses. Reads of other addresses return zero
and writes to them are ignored. Bits not listed read as zero.

=========  ==============  ======  =========  =================================================
address    name            access  reset      contents
=========  ==============  ======  =========  =================================================
0x000      ID              RO      5644_5350  block identifier
0x004      CTRL            RW      0000_0001  bit 0 auto_gate: the dispatcher stops idle slice
                                              clocks; bits 7:4 gate_off: slices whose
                                              clocks never stop
0x008      STATUS          RO/W1C  0000_0008  bit 0 illegal, bit 1 framing (sticky, a write of
                                              1 clears); bit 2 busy; bit 3 queue_empty
0x00C      ERR_OP_LO       RO      0          bits 31:0 of the first illegal operation
0x010      ERR_OP_HI       RO      0          bits 63:32 of the first illegal operation
0x014      GATE_STATE      RO      0000_000F  bits 3:0: clk_en of each slice as the dispatcher
                                              drives it
0x018      OP_COUNT        RO      0          operations started, illegal ones included, modulo
                                              2^32
0x020      BIST_CTRL       WO      -          bit 0 start; reads as zero
0x024      BIST_STATUS     RO      0          bit 0 running, bit 1 done, bit 2 fail (any memory),
                                              bits 19:4 bank fail, bit 4 + 4s + i for bank i of
                                              slice s, bits 23:20 buffer macro fail, bits 27:24
                                              slice_timeout, bit 24 + s for slice s
=========  ==============  ======  =========  =================================================

STATUS.busy is 1 while the queue holds an operation, either pipe is active or
BIST_STATUS.running is 1. It does not cover beats waiting in the egress FIFO,
which m_axis_tvalid shows. Running rises once the start has reached the core,
while earlier operations may still drain, and falls one core cycle after
BIST_STATUS.done rises, so a single read of BIST_STATUS can show both bits set.
With the queue empty and both pipes idle, busy falls in the same cycle as
running. Operations accepted during BIST start when it ends and hold busy at 1
until they complete. Software that waits for busy to fall before it writes CTRL,
gates slices or resets the core therefore never cuts a BIST short.
STATUS.queue_empty is 1 while the queue is empty. ERR_OP is captured only while
STATUS.illegal is 0, and keeps its value when the bit is cleared. BIST_STATUS.done,
fail and slice_timeout stay until the next start or a core reset.

A slice that has not reported its BIST done 16,384 core cycles after the BIST
engines start is failed on all four banks. Its four bits of BIST_STATUS 19:4 are
set, and with them BIST_STATUS.fail and the slice's bit of slice_timeout
(bit 24 + s for slice s). The other slices keep the bank results that they
reported, and their slice_timeout bits stay 0 even where their banks failed, so
software can tell a silent slice from one whose four banks failed the march.
BIST_STATUS.running stays 1 until then, and done rises 16,385
core cycles after the engines start. The engines start at most 8 core cycles
after the start has reached the core when no operation is in flight, so done
rises between 16,385 and 16,400 core cycles after that (about 16.7 us, or
14.8 us in the faster grade). A
fault-free slice reports done after about 780 cycles and never reaches the
time-out.

Requests that meet
~~~~~~~~~~~~~~~~~~

==========================================================  =========================================
case                                                        outcome
==========================================================  =========================================
two operations on one vector register                       as if in the order accepted
an FMA and a LOAD or STORE on one register                  as if in the order accepted
a LOAD write and an FMA writeback on one bank in one cycle  never happens; the LOAD word waits
BUF_IN and BUF_OUT on one beat                              as if in the order accepted
a STORE to the buffer and a later LOAD or BUF_OUT of it     the later one sees the stored beat
two STOREs to one buffer beat with different masks          the later one writes the whole beat,
                                                            zeros outside its mask
a write of STATUS in the cycle that an illegal op sets it   the bit is set (setting wins) and ERR_OP
                                                            keeps its value
a write of CTRL while slices are gated                      takes effect at once
a register write or read during BIST                        performed normally
BIST start while BIST runs                                  ignored
BIST start with operations in flight                        they complete first, then BIST runs
a register access during a core reset                       held, answered after the reset
an ingress beat with no operation waiting                   held in the ingress buffer (two beats)
==========================================================  =========================================

Slice ports
-----------

Every slice port but clk, scan_en, scan_in and scan_out is registered inside the
slice. Word operations are sent only to slices in the operation's mask.

=================  =====  ======  ============================================================
port               dir    width   meaning
=================  =====  ======  ============================================================
clk                in     1       core clock
rst_n              in     1       synchronous reset, active low, registered ahead of the gate
clk_en             in     1       slice clock enable, registered ahead of the gate
iss_valid          in     1       FMA word operation
iss_word           in     4       word index w
iss_va             in     5       source a register
iss_vb             in     5       source b register
iss_vc             in     5       addend register
iss_vd             in     5       destination register
iss_db             in     1       read skew of b
iss_dc             in     2       read skew of c
iss_conj_a         in     1       conjugate a
iss_conj_b         in     1       conjugate b
iss_neg            in     1       negate the product
iss_zero_c         in     1       addend is +0
iss_fwd            in     1       addend comes from the lanes' forwarded results
ld_valid           in     1       LOAD word write
ld_vd              in     5       destination register
ld_word            in     4       word index
ld_data            in     64      word data
rd_valid           in     1       STORE word read
rd_vs              in     5       source register
rd_word            in     4       word index
st_valid           out    1       store read data valid
st_data            out    64      store read data
bist_start         in     1       one-cycle pulse that starts March C- on the banks
bist_done          out    1       BIST finished, held until the next start or reset
bist_fail          out    4       failing banks, valid with bist_done
scan_en            in     1       scan shift enable, buffered only
scan_in            in     12      scan chain inputs
scan_out           out    12      scan chain outputs, low while scan_en is low
=================  =====  ======  ============================================================

st_valid rises two edges after the rd\_ request is presented at the slice
port (edge 1 of the pipeline table in ``doc/plan.rst``), for one cycle.
