module vdsp_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import vdsp_ref_pkg::*;

  reg clk = 1'b0;
  reg csr_clk = 1'b0;
  reg rst_n = 1'b1;
  reg csr_rst_n = 1'b1;
  reg op_valid = 1'b0;
  reg [63:0] op_data = 64'd0;
  wire op_ready;
  reg [255:0] s_axis_tdata = 256'd0;
  reg s_axis_tvalid = 1'b0;
  reg s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  reg m_axis_tready = 1'b0;
  reg csr_req = 1'b0;
  reg csr_write = 1'b0;
  reg [11:0] csr_addr = 12'd0;
  reg [31:0] csr_wdata = 32'd0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  reg scan_en = 1'b0;
  reg [79:0] scan_in = 80'd0;
  wire [79:0] scan_out;

  vdsp_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .csr_clk      (csr_clk),
    .csr_rst_n    (csr_rst_n),
    .op_valid     (op_valid),
    .op_data      (op_data),
    .op_ready     (op_ready),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings

  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.01725;
  real csr_period_ns = 10.0;
  real csr_phase_ns = 3.7137;
  real reset_hold_ns = 40.0;
  real watchdog_ns = 200000.0;
  int errors = 0;
  int compared_beats = 0;
  int compared_regs = 0;
  int bist_least_cycles = 2560;
  int bist_most_cycles = 4000;
  int bist_timeout_least = 16385;
  int bist_timeout_most = 16400;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("[%0.3f ns] check failed: %s", $realtime, message);
      $error("%s", message);
    end
  endfunction

  // clocks

  // outputs are sampled a lead before each rising edge and inputs change a drive delay after it, both
  // rounded to whole picoseconds, so that a netlist without delays never meets the bench in one time step
  event core_sample;
  event csr_sample;
  real core_lead_ns = 0.051;
  real core_drive_ns = 0.102;
  real csr_lead_ns = 0.5;
  real csr_drive_ns = 1.0;

  initial begin : core_clock
    real half_ns;
    real value;
    half_ns = 1.01725 / 2.0;
    if ($value$plusargs("period_ns=%f", value))
      half_ns = value / 2.0;
    core_lead_ns = real'(int'(100.0 * half_ns)) / 1000.0;
    core_drive_ns = 2.0 * core_lead_ns;
    forever begin
      #(half_ns - core_lead_ns);
      ->core_sample;
      #(core_lead_ns);
      clk = 1'b1;
      #(half_ns);
      clk = 1'b0;
    end
  end

  initial begin : csr_clock
    #(csr_phase_ns);
    forever begin
      #(csr_period_ns / 2.0 - csr_lead_ns);
      ->csr_sample;
      #(csr_lead_ns);
      csr_clk = 1'b1;
      #(csr_period_ns / 2.0);
      csr_clk = 1'b0;
    end
  end

  // sampled outputs

  logic op_ready_seen = 1'b0;
  logic s_axis_tready_seen = 1'b0;
  logic m_axis_tvalid_seen = 1'b0;
  logic m_axis_tlast_seen = 1'b0;
  logic [255:0] m_axis_tdata_seen = 256'd0;
  logic [79:0] scan_out_seen = 80'd0;
  bit core_reset_low = 1'b0;
  logic csr_ack_seen = 1'b0;
  logic [31:0] csr_rdata_seen = 32'd0;
  bit csr_req_seen = 1'b0;
  bit port_reset_low = 1'b0;
  bit csr_core_reset_low = 1'b0;

  always @(core_sample) begin : core_sampler
    op_ready_seen = op_ready;
    s_axis_tready_seen = s_axis_tready;
    m_axis_tvalid_seen = m_axis_tvalid;
    m_axis_tlast_seen = m_axis_tlast;
    m_axis_tdata_seen = m_axis_tdata;
    scan_out_seen = scan_out;
    core_reset_low = !rst_n;
  end

  always @(csr_sample) begin : csr_sampler
    csr_ack_seen = csr_ack;
    csr_rdata_seen = csr_rdata;
    csr_req_seen = csr_req;
    port_reset_low = !csr_rst_n;
    csr_core_reset_low = !rst_n;
  end

  // input drivers

  bit op_valid_next = 1'b0;
  bit [63:0] op_data_next = 64'd0;
  bit s_axis_tvalid_next = 1'b0;
  bit [255:0] s_axis_tdata_next = 256'd0;
  bit s_axis_tlast_next = 1'b0;
  bit m_axis_tready_next = 1'b0;
  bit csr_req_next = 1'b0;
  bit csr_write_next = 1'b0;
  bit [11:0] csr_addr_next = 12'd0;
  bit [31:0] csr_wdata_next = 32'd0;
  int csr_noise_percent = 50;
  int csr_gap_limit = 4;
  bit csr_noise_allowed = 1'b1;
  int csr_raise_cycle = 0;
  int csr_ack_cycle = 0;
  int csr_raise_edge = 0;
  int csr_ack_edge = 0;
  int csr_done_edge = 0;
  int csr_done_cycle = 0;

  always @(posedge clk) begin : core_driver
    #(core_drive_ns);
    op_valid = op_valid_next;
    op_data = op_data_next;
    s_axis_tvalid = s_axis_tvalid_next;
    s_axis_tdata = s_axis_tdata_next;
    s_axis_tlast = s_axis_tlast_next;
    m_axis_tready = m_axis_tready_next;
  end

  // write, address and data mean nothing while csr_req is low, so they carry noise then
  always @(posedge csr_clk) begin : csr_driver
    #(csr_drive_ns);
    csr_req = csr_req_next;
    if (csr_req_next) begin
      csr_write = csr_write_next;
      csr_addr = csr_addr_next;
      csr_wdata = csr_wdata_next;
    end
    else if (csr_noise_allowed && ref_model::noise_below(100) < csr_noise_percent)
      csr_noise();
  end

  // bench state

  typedef struct {
    int seq;
    bit [63:0] op;
    int cycle;
    real time_ns;
  } handshake_t;

  event core_edge;
  event csr_edge;
  event csr_raised;
  int cycle = 0;
  int csr_cycle = 0;
  real core_rise_ns = 0.0;
  real csr_rise_ns = 0.0;
  bit started = 1'b0;
  bit csr_started = 1'b0;
  int core_resets = 0;
  int port_resets = 0;

  bit [63:0] op_queue [$];
  int op_rate = 100;
  int pushed = 0;
  int accepted = 0;
  bit op_blocked = 1'b0;
  handshake_t op_log [$];

  ingress_beat_t stream_queue [$];
  int ingress_cycles [$];
  int ingress_rate = 100;
  bit ingress_hold = 1'b0;

  int egress_rate = 100;
  bit egress_block = 1'b0;
  int egress_count = 0;
  int stall_at [int];
  int stall_left = 0;
  int egress_first_cycle [int];
  int egress_last_cycle [int];
  bit tdata_x_check = 1'b0;

  bit held_pending = 1'b0;
  logic [255:0] held_data;
  logic held_last;
  int held_resets = 0;

  logic csr_ack_before = 1'b0;
  int port_reset_edges = 0;
  int csr_port_resets_seen = 0;
  int csr_core_resets_seen = 0;

  function automatic void accept_op(bit [63:0] op);
    handshake_t entry;
    ref_model::accept(op, accepted);
    if (ref_model::fault != "") begin
      fail(ref_model::fault);
      ref_model::fault = "";
    end
    entry.seq = accepted;
    entry.op = op;
    entry.cycle = cycle;
    entry.time_ns = $realtime;
    op_log.push_back(entry);
    accepted++;
  endfunction

  function automatic void check_egress_beat();
    egress_beat_t expected;
    if (ref_model::expected_beats.size() == 0) begin
      fail($sformatf("egress beat with none expected: tdata %h tlast %b", m_axis_tdata_seen, m_axis_tlast_seen));
      return;
    end
    expected = ref_model::expected_beats.pop_front();
    for (int s = 0; s < SLICES; s++)
      if (expected.defined[s] && m_axis_tdata_seen[64*s +: 64] !== expected.data[64*s +: 64])
        fail($sformatf("egress op %0d (%s) beat %0d slice %0d: expected %h got %h", expected.op_seq,
                       ref_model::op_text(op_log[expected.op_seq].op), expected.beat, s,
                       expected.data[64*s +: 64], m_axis_tdata_seen[64*s +: 64]));
    if (m_axis_tlast_seen !== expected.last)
      fail($sformatf("egress op %0d beat %0d: tlast %b expected %b", expected.op_seq, expected.beat,
                     m_axis_tlast_seen, expected.last));
    if (expected.beat == 0)
      egress_first_cycle[expected.op_seq] = cycle;
    if (expected.last)
      egress_last_cycle[expected.op_seq] = cycle;
    egress_count++;
    compared_beats++;
  endfunction

  // core side, on every clk edge from the values sampled just before it

  always @(posedge clk) begin : core_side
    cycle++;
    core_rise_ns = $realtime;
    if (started) begin
      if ($isunknown({op_ready_seen, s_axis_tready_seen, m_axis_tvalid_seen, m_axis_tlast_seen}))
        fail($sformatf("X on op_ready %b s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b",
                       op_ready_seen, s_axis_tready_seen, m_axis_tvalid_seen, m_axis_tlast_seen));
      if (core_reset_low && op_valid && op_ready_seen !== 1'b0)
        fail("operation handshake while the core reset is asserted");
      if (core_reset_low && s_axis_tvalid && s_axis_tready_seen !== 1'b0)
        fail("ingress handshake while the core reset is asserted");
      if (core_reset_low && m_axis_tready && m_axis_tvalid_seen !== 1'b0)
        fail("egress handshake while the core reset is asserted");
      if (!scan_en && scan_out_seen !== 80'd0)
        fail($sformatf("scan_out %h while scan_en is low", scan_out_seen));
      if (held_pending && rst_n && held_resets == core_resets &&
          (m_axis_tvalid_seen !== 1'b1 || m_axis_tdata_seen !== held_data || m_axis_tlast_seen !== held_last))
        fail("egress beat changed while m_axis_tvalid was high and m_axis_tready low");
      if (tdata_x_check && m_axis_tvalid_seen === 1'b1 && ref_model::expected_beats.size() > 0)
        for (int s = 0; s < SLICES; s++)
          if (ref_model::expected_beats[0].defined[s] && $isunknown(m_axis_tdata_seen[64*s +: 64]))
            fail($sformatf("X in m_axis_tdata slice %0d: %h", s, m_axis_tdata_seen[64*s +: 64]));

      held_pending = rst_n && m_axis_tvalid_seen === 1'b1 && !m_axis_tready;
      held_data = m_axis_tdata_seen;
      held_last = m_axis_tlast_seen;
      held_resets = core_resets;

      // operation port
      if (op_valid && op_ready_seen === 1'b1 && rst_n) begin
        accept_op(op_data);
        void'(op_queue.pop_front());
        op_blocked = 1'b0;
      end
      else if (op_valid && rst_n)
        op_blocked = 1'b1;
      if (!op_valid || op_ready_seen === 1'b1) begin
        if (op_queue.size() > 0 && ref_model::pace_percent(op_rate)) begin
          op_valid_next = 1'b1;
          op_data_next = op_queue[0];
        end
        else
          op_valid_next = 1'b0;
      end

      // ingress stream
      if (s_axis_tvalid && s_axis_tready_seen === 1'b1 && rst_n) begin
        void'(stream_queue.pop_front());
        ingress_cycles.push_back(cycle);
      end
      if (!s_axis_tvalid || s_axis_tready_seen === 1'b1) begin
        if (stream_queue.size() > 0 && !ingress_hold && ref_model::pace_percent(ingress_rate)) begin
          s_axis_tvalid_next = 1'b1;
          s_axis_tdata_next = stream_queue[0].data;
          s_axis_tlast_next = stream_queue[0].last;
        end
        else
          s_axis_tvalid_next = 1'b0;
      end

      // egress stream
      if (m_axis_tvalid_seen === 1'b1 && m_axis_tready && rst_n)
        check_egress_beat();
      if (stall_left > 0 && m_axis_tvalid_seen === 1'b1 && !m_axis_tready)
        stall_left--;
      if (stall_left == 0 && stall_at.exists(egress_count)) begin
        stall_left = stall_at[egress_count];
        stall_at.delete(egress_count);
      end
      if (egress_block || stall_left > 0)
        m_axis_tready_next = 1'b0;
      else
        m_axis_tready_next = ref_model::pace_percent(egress_rate);
    end
    ->core_edge;
  end

  // register port side, on every csr_clk edge from the values sampled just before it

  always @(posedge csr_clk) begin : csr_side
    csr_cycle++;
    csr_rise_ns = $realtime;
    if (csr_started) begin
      if ($isunknown(csr_ack_seen))
        fail("X on csr_ack");
      if ((csr_core_reset_low || port_reset_low) && csr_ack_seen !== 1'b0)
        fail("csr_ack high while a reset is asserted");
      if (port_reset_edges >= 2 && csr_rdata_seen !== 32'd0)
        fail($sformatf("csr_rdata %h not cleared by the register port reset", csr_rdata_seen));
      if (csr_ack_seen === 1'b1 && csr_ack_before === 1'b0 && !csr_req_seen)
        fail("csr_ack raised without a request");
      if (csr_ack_seen === 1'b0 && csr_ack_before === 1'b1 && csr_req_seen && !csr_core_reset_low &&
          !port_reset_low && csr_port_resets_seen == port_resets && csr_core_resets_seen == core_resets)
        fail("csr_ack fell while csr_req was still high");
    end
    csr_ack_before = csr_ack_seen;
    port_reset_edges = port_reset_low ? port_reset_edges + 1 : 0;
    csr_port_resets_seen = port_resets;
    csr_core_resets_seen = core_resets;
    ->csr_edge;
  end

  // waiting

  task automatic wait_cycles(int count);
    repeat (count)
      @(core_edge);
  endtask

  task automatic wait_sent(int limit = 200000);
    int waited = 0;
    while (op_queue.size() > 0) begin
      @(core_edge);
      if (++waited > limit) begin
        fail($sformatf("%0d operations not taken after %0d cycles", op_queue.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_egress(int limit = 200000);
    int waited = 0;
    wait_sent(limit);
    while (ref_model::expected_beats.size() > 0) begin
      @(core_edge);
      if (++waited > limit) begin
        fail($sformatf("%0d egress beats missing after %0d cycles", ref_model::expected_beats.size(),
                       limit));
        ref_model::expected_beats.delete();
        return;
      end
    end
  endtask

  // operations

  function automatic void push_beats(int count, int bad_last = -1, bit zeros = 1'b0);
    ingress_beat_t beat;
    for (int k = 0; k < count; k++) begin
      beat.data = 256'd0;
      if (!zeros)
        beat.data = ref_model::random_beat();
      beat.last = (k == count - 1) ^ (k == bad_last);
      stream_queue.push_back(beat);
      ref_model::ingress_beats.push_back(beat);
    end
  endfunction

  // queue an operation with the ingress beats it takes, unless they were pushed already
  function automatic int send(bit [63:0] op, int bad_last = -1, bit with_beats = 1'b1);
    op_queue.push_back(op);
    if (with_beats && ref_model::op_takes_ingress(op))
      push_beats(ref_model::op_words(op), bad_last);
    return pushed++;
  endfunction

  // register port

  // idle lines lean to the register addresses, to writes, and to data that starts BIST or clears STATUS
  function automatic void csr_noise();
    bit [31:0] pick = ref_model::noise_word();
    csr_write = pick[0] | pick[1];
    if (pick[4:2] < 3'd3)
      csr_addr = {ADDR_BIST_CTRL[11:2], pick[6:5]};
    else if (pick[4:2] < 3'd6)
      csr_addr = 12'(4 * (int'(pick[11:7]) % 10)) | 12'(pick[6:5]);
    else
      csr_addr = pick[23:12];
    csr_wdata = 32'hFFFF_FFFF;
    if (!pick[24])
      csr_wdata = ref_model::noise_word();
  endfunction

  task automatic csr_access(input bit write, input bit [11:0] addr, input bit [31:0] data,
                            output logic [31:0] rdata, output bit done);
    int waited = 0;
    done = 1'b0;
    rdata = 32'd0;
    @(csr_edge);
    repeat (ref_model::noise_below(csr_gap_limit))
      @(csr_edge);
    while (!csr_rst_n)
      @(csr_edge);
    csr_req_next = 1'b1;
    csr_raise_cycle = cycle;
    csr_raise_edge = csr_cycle;
    ->csr_raised;
    csr_write_next = write;
    csr_addr_next = addr;
    csr_wdata_next = data;
    forever begin
      @(csr_edge);

      // a request cut by the port reset keeps the lines that the master drove in the reset
      if (!csr_rst_n) begin
        csr_req_next = 1'b0;
        csr_noise_allowed = 1'b0;
        return;
      end
      if (csr_ack_seen === 1'b1) begin
        csr_ack_cycle = cycle;
        csr_ack_edge = csr_cycle;
        break;
      end
      if (++waited > 1000) begin
        fail($sformatf("no csr_ack for %s of %h", write ? "write" : "read", addr));
        csr_req_next = 1'b0;
        csr_noise_allowed = 1'b0;
        return;
      end
    end
    rdata = csr_rdata_seen;
    if ($isunknown(csr_rdata_seen))
      fail($sformatf("X in csr_rdata %h at %h", csr_rdata_seen, addr));
    if (write && csr_rdata_seen !== 32'd0)
      fail($sformatf("csr_rdata %h after a write of %h", csr_rdata_seen, addr));
    csr_req_next = 1'b0;
    csr_noise_allowed = 1'b1;
    done = 1'b1;
    waited = 0;
    forever begin
      @(csr_edge);
      csr_done_edge = csr_cycle;
      csr_done_cycle = cycle;
      if (!csr_rst_n || csr_ack_seen === 1'b0)
        break;
      if (++waited > 1000) begin
        fail($sformatf("csr_ack stays high after the request of %h", addr));
        return;
      end
    end
  endtask

  // one agent performs every register access, so the handshake is written once

  typedef struct {
    bit write;
    bit [11:0] addr;
    bit [31:0] data;
  } csr_request_t;

  csr_request_t csr_requests [$];
  logic [31:0] csr_results [int];
  bit csr_completed [int];
  int csr_issued = 0;
  int csr_served = 0;

  initial begin : register_agent
    csr_request_t request;
    logic [31:0] rdata;
    bit done;
    forever begin
      while (csr_requests.size() == 0)
        @(csr_edge);
      request = csr_requests[0];
      csr_access(request.write, request.addr, request.data, rdata, done);
      csr_results[csr_served] = rdata;
      csr_completed[csr_served] = done;
      void'(csr_requests.pop_front());
      csr_served++;
    end
  end

  task automatic csr_transfer(input bit write, input bit [11:0] addr, input bit [31:0] data,
                              output logic [31:0] rdata, output bit done);
    csr_request_t request;
    int ticket = csr_issued++;
    request.write = write;
    request.addr = addr;
    request.data = data;
    csr_requests.push_back(request);
    wait (csr_served > ticket);
    rdata = csr_results[ticket];
    done = csr_completed[ticket];
    csr_results.delete(ticket);
    csr_completed.delete(ticket);
  endtask

  task automatic csr_read(input bit [11:0] addr, output logic [31:0] data);
    bit done;
    csr_transfer(1'b0, addr, 32'd0, data, done);
    if (!done)
      fail($sformatf("read of %h not completed", addr));
  endtask

  task automatic csr_write_reg(input bit [11:0] addr, input bit [31:0] data);
    logic [31:0] unused;
    bit done;
    csr_transfer(1'b1, addr, data, unused, done);
    if (!done)
      fail($sformatf("write of %h not completed", addr));
    if (addr[11:2] == ADDR_CTRL[11:2])
      ref_model::ctrl = data & CTRL_BITS;
  endtask

  // slice_timeout named in a BIST_STATUS mismatch
  function automatic string timeout_note(logic [31:0] status, bit [31:0] expected);
    if (status[27:24] === expected[27:24])
      return "";
    return $sformatf(", slice_timeout (bits 27:24) %b, expected %b", status[27:24], expected[27:24]);
  endfunction

  task automatic expect_reg(input bit [11:0] addr, input bit [31:0] expected, input string what,
                            input bit [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    string note = "";
    csr_read(addr, data);
    compared_regs++;
    if (addr[11:2] == ADDR_BIST_STATUS[11:2])
      note = timeout_note(data & mask, expected & mask);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)%s", what, addr, data, expected, mask, note));
  endtask

  // wait until STATUS.busy is low, which settles every operation taken before
  task automatic drain(int limit_reads = 400);
    logic [31:0] status;
    int settled_before;
    wait_egress();
    settled_before = accepted;
    for (int poll = 0; poll < limit_reads; poll++) begin
      csr_read(ADDR_STATUS, status);
      if (status[2] === 1'b0) begin
        if (status[3] !== 1'b1)
          fail($sformatf("STATUS %h: not busy but queue not empty", status));
        ref_model::settle(settled_before);
        return;
      end
    end
    fail("STATUS.busy stays high");
  endtask

  task automatic check_registers_idle(string what);
    expect_reg(ADDR_STATUS, ref_model::status_idle(), {what, " STATUS"});
    expect_reg(ADDR_ERR_OP_LO, ref_model::err_op[31:0], {what, " ERR_OP_LO"});
    expect_reg(ADDR_ERR_OP_HI, ref_model::err_op[63:32], {what, " ERR_OP_HI"});
    expect_reg(ADDR_OP_COUNT, ref_model::op_count, {what, " OP_COUNT"});
    expect_reg(ADDR_CTRL, ref_model::ctrl, {what, " CTRL"});
    expect_reg(ADDR_BIST_STATUS, ref_model::bist_status, {what, " BIST_STATUS"});
  endtask

  task automatic load_all_registers();
    for (int v = 0; v < REGS; v++)
      void'(send(ref_model::op_load(4'hF, 128, v)));
  endtask

  task automatic fill_buffer();
    for (int chunk = 0; chunk < BEATS / 16; chunk++)
      void'(send(ref_model::op_buf_in(128, 16 * chunk)));
  endtask

  task automatic check_all_registers(int minimum_words = 1);
    wait_sent();
    if (ref_model::defined_words() < minimum_words)
      fail($sformatf("only %0d register words defined, expected at least %0d", ref_model::defined_words(),
                     minimum_words));
    for (int v = 0; v < REGS; v++)
      void'(send(ref_model::op_store(4'hF, 128, v)));
    wait_egress();
  endtask

  task automatic check_whole_buffer();
    for (int chunk = 0; chunk < BEATS / 16; chunk++)
      void'(send(ref_model::op_buf_out(128, 16 * chunk)));
    wait_egress();
  endtask

  // resets

  function automatic void core_reset_asserted();
    core_resets++;
    ref_model::core_reset();
    ref_model::ingress_beats = stream_queue;
  endfunction

  // every pulse is the specification's minimum, 32 clk or 4 csr_clk cycles, whichever is longer
  int minimum_pulses [3] = '{0, 0, 0};

  function automatic void check_pulse(bit core, bit port, real width_ns, int core_edges, int csr_edges);
    real minimum_ns = 32.0 * period_ns > 4.0 * csr_period_ns ? 32.0 * period_ns : 4.0 * csr_period_ns;
    if (core_edges < 32 || csr_edges < 4 || width_ns < minimum_ns - 0.001 || width_ns > minimum_ns + 0.001)
      fail($sformatf("reset pulse core=%0d port=%0d of %0.3f ns with %0d clk and %0d csr_clk edges, minimum %0.3f ns",
                     core, port, width_ns, core_edges, csr_edges, minimum_ns));
    else
      minimum_pulses[port ? (core ? 2 : 1) : 0]++;
  endfunction

  // A master in reset may drive anything while csr_req is low. This one drops csr_req at once and drives
  // a write of CTRL that no test asks for, which the block must never perform.
  localparam bit [31:0] CTRL_DRIVEN_IN_RESET = 32'h0000_00A0;

  function automatic void csr_lines_in_reset();
    csr_req = 1'b0;
    csr_write = 1'b1;
    csr_addr = ADDR_CTRL;
    csr_wdata = CTRL_DRIVEN_IN_RESET;
  endfunction

  task automatic pulse_reset(bit core, bit port, real offset_ns);
    real asserted_ns;
    int core_edges;
    int csr_edges;
    #(offset_ns);
    if (core) begin
      rst_n = 1'b0;
      core_reset_asserted();
    end
    if (port) begin
      csr_rst_n = 1'b0;
      port_resets++;
      csr_lines_in_reset();
    end
    asserted_ns = $realtime;
    core_edges = cycle;
    csr_edges = csr_cycle;
    #(reset_hold_ns);
    if (core)
      rst_n = 1'b1;
    if (port)
      csr_rst_n = 1'b1;
    check_pulse(core, port, $realtime - asserted_ns, cycle - core_edges, csr_cycle - csr_edges);
  endtask

  // The resets run starts from a pulse of the minimum length, so that the netlist runs from random
  // states see one. It is released at the same point as in the other runs.
  task automatic power_up();
    real late_ns = test_name == "resets" ? 6.31 : 0.0;
    real asserted_ns;
    int core_edges;
    int csr_edges;
    #(0.25 + late_ns);
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    core_reset_asserted();
    port_resets++;
    asserted_ns = $realtime;
    core_edges = cycle;
    csr_edges = csr_cycle;
    #(24.0 - late_ns);
    started = 1'b1;
    csr_started = 1'b1;
    #(reset_hold_ns - 24.0 + 6.31);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    if (test_name == "resets")
      check_pulse(1'b1, 1'b1, $realtime - asserted_ns, cycle - core_edges, csr_cycle - csr_edges);
    wait_cycles(8);
  endtask

  // A release time half a clk period after a clk edge and after_ns to after_ns + one clk period after a
  // csr_clk edge, at least one reset hold ahead. Each synchronizer then takes the release at a known edge.
  function automatic real release_time(real after_ns);
    real csr_edge_ns;
    real core_edge_ns;
    real release_ns;
    csr_edge_ns = csr_rise_ns + csr_period_ns * $ceil(($realtime + reset_hold_ns + 1.0 - csr_rise_ns) / csr_period_ns);
    release_ns = csr_edge_ns + after_ns;
    core_edge_ns = core_rise_ns + period_ns * $floor((release_ns - core_rise_ns) / period_ns);
    if (release_ns - core_edge_ns <= 0.5 * period_ns)
      return core_edge_ns + 0.5 * period_ns;
    return core_edge_ns + 1.5 * period_ns;
  endfunction

  // fma timing windows

  int window_cycles [$];
  real window_times [$];
  int window_first;

  // the window opens once 20 operations of the stream are taken, so the queue is full
  function automatic void collect_fmas(int first_seq, int end_seq = -1);
    window_cycles.delete();
    window_times.delete();
    window_first = -1;
    foreach (op_log[i])
      if (op_log[i].seq >= first_seq && (end_seq < 0 || op_log[i].seq < end_seq) &&
          op_log[i].op[63:61] == KIND_FMA) begin
        if (window_first < 0 && op_log[i].seq >= first_seq + 20)
          window_first = window_cycles.size();
        window_cycles.push_back(op_log[i].cycle);
        window_times.push_back(op_log[i].time_ns);
      end
  endfunction

  // mean cycles per fma over handshakes first to last, taken with the queue full
  function automatic real window_mean(string name, int first, int last, bit figures);
    if (first < 0 || last <= first || last >= window_cycles.size()) begin
      fail($sformatf("%s: no window from %0d to %0d in %0d fma handshakes", name, first, last,
                     window_cycles.size()));
      return 0.0;
    end
    if (figures) begin
      $display("FIGURE %s_start_ns %0.3f", name, window_times[first]);
      $display("FIGURE %s_end_ns %0.3f", name, window_times[last]);
    end
    return real'(window_cycles[last] - window_cycles[first]) / real'(last - first);
  endfunction

  // an fma leaves the 16-entry queue when it starts, so handshake n follows the start of fma n - 16
  function automatic real predicted_mean(int starts [$], int first, int last, int depth);
    if (first - depth < 0 || last - depth >= starts.size())
      return 0.0;
    return real'(starts[last - depth] - starts[first - depth]) / real'(last - first);
  endfunction

  // independent fma with va, vb, vc in distinct banks, sources 0 to 11, results 12 to 23
  function automatic bit [63:0] stream_fma(int index, bit [3:0] mask);
    int va = 4 * (index % 3);
    int vb = 4 * ((index / 3) % 3) + 1;
    int vc = 4 * ((index + 1) % 3) + 2;
    return ref_model::random_fma(mask, 128, 12 + index % 12, va, vb, vc);
  endfunction

  // tests

  task automatic test_workload();
    int fmas = 72;
    int first_seq;
    int chunk = 0;
    real mean;
    load_all_registers();
    fill_buffer();
    drain();

    first_seq = pushed;
    for (int i = 0; i < fmas; i++) begin
      void'(send(stream_fma(i, 4'hF)));
      if (i % 3 == 2) begin
        case (chunk % 3)
          0: void'(send(ref_model::op_buf_in(128, 128 + 16 * ((chunk / 3) % 24))));
          1: void'(send(ref_model::op_store(4'hF, 128, 24 + chunk % 8, 1'b1, 16 * ((chunk / 3) % 8))));
          default: void'(send(ref_model::op_buf_out(128, (16 * chunk + 3) % BEATS)));
        endcase
        chunk++;
      end
    end
    wait_sent();
    collect_fmas(first_seq);
    mean = window_mean("workload", window_first, window_cycles.size() - 1, 1'b1);
    $display("FIGURE vfma_cycles %0.2f", mean);
    if (mean > 16.0)
      fail($sformatf("back-to-back fmas take %0.2f cycles each", mean));

    drain();
    for (int v = 12; v < 32; v++)
      void'(send(ref_model::op_store(4'hF, 128, v)));
    check_whole_buffer();
    drain();
    check_registers_idle("workload");
  endtask

  task automatic test_one_slice();
    int fmas = 48;
    int first_seq;
    int slice = ref_model::random_below(4);
    real mean;
    load_all_registers();
    drain();
    first_seq = pushed;
    for (int i = 0; i < fmas; i++)
      void'(send(stream_fma(i, 4'b0001 << slice)));
    wait_sent();
    collect_fmas(first_seq);
    mean = window_mean("one_slice", window_first, window_cycles.size() - 1, 1'b1);
    $display("FIGURE one_slice_cycles %0.2f", mean);
    if (mean > 16.0)
      fail($sformatf("fmas on slice %0d take %0.2f cycles each", slice, mean));
    drain();
    check_all_registers(REGS * WORDS * SLICES);
    drain();
    check_registers_idle("one_slice");
  endtask

  task automatic wait_gated(bit [3:0] expected, string what);
    logic [31:0] gates;
    for (int poll = 0; poll < 40; poll++) begin
      csr_read(ADDR_GATE_STATE, gates);
      if (gates === {28'd0, expected}) begin
        compared_regs++;
        return;
      end
    end
    fail($sformatf("%s: GATE_STATE reads %h, expected %h", what, gates, expected));
  endtask

  task automatic test_idle();
    expect_reg(ADDR_ID, ID_VALUE, "idle ID");
    expect_reg(ADDR_CTRL, CTRL_RESET, "idle CTRL");
    expect_reg(ADDR_STATUS, ref_model::status_idle(), "idle STATUS");
    wait_gated(4'h0, "idle");

    // quiet register port lines through the power window
    csr_noise_percent = 0;
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    #(3000.0);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    csr_noise_percent = 50;
    expect_reg(ADDR_GATE_STATE, 32'h0, "idle GATE_STATE after the window");
    expect_reg(ADDR_OP_COUNT, 32'h0, "idle OP_COUNT");
    expect_reg(ADDR_STATUS, ref_model::status_idle(), "idle STATUS after the window");
  endtask

  task automatic test_random();
    int operations = 360;
    bit [63:0] op;
    int bad_last;
    load_all_registers();
    fill_buffer();
    drain();
    for (int i = 0; i < operations; i++) begin
      if (i % 40 == 0) begin
        op_rate = ref_model::random_range(30, 100);
        ingress_rate = ref_model::random_range(25, 100);
        egress_rate = ref_model::random_range(20, 100);
      end
      op = ref_model::random_op();
      bad_last = ref_model::random_percent(4) ? ref_model::random_below(4) : -1;
      void'(send(op, bad_last));
      while (op_queue.size() > 24)
        @(core_edge);
    end
    op_rate = 100;
    ingress_rate = 100;
    egress_rate = 100;
    drain();
    check_registers_idle("random");
    check_all_registers(1000);
    check_whole_buffer();
    drain();
    check_registers_idle("random after checks");
  endtask

  task automatic test_egress();
    int planned;
    bit [63:0] op;
    bit [3:0] mask;
    int vl;
    int register;
    int addr;
    load_all_registers();
    fill_buffer();
    drain();
    planned = egress_count;

    // one stall of 1 to 40 cycles per operation, at every beat position
    for (int i = 0; i < 80; i++) begin
      mask = ref_model::random_mask();
      register = ref_model::random_below(32);
      addr = ref_model::random_below(BEATS);
      op = i % 2 == 0 ? ref_model::op_store(mask, 128, register) : ref_model::op_buf_out(128, addr);
      stall_at[planned + i % 16] = 1 + i % 40;
      planned += 16;
      void'(send(op));
    end
    wait_egress();
    if (stall_at.size() != 0)
      fail("egress stall plan not used up");

    // random ready with mixed lengths
    egress_rate = 35;
    for (int i = 0; i < 80; i++) begin
      mask = ref_model::random_mask();
      vl = ref_model::random_vl(0, 16);
      register = ref_model::random_below(32);
      addr = ref_model::random_below(BEATS);
      op = i % 2 == 0 ? ref_model::op_store(mask, vl, register) : ref_model::op_buf_out(vl, addr);
      void'(send(op));
    end
    wait_egress();
    egress_rate = 100;

    // egress FIFO full while the stream is blocked
    egress_block = 1'b1;
    void'(send(ref_model::op_store(4'hF, 128, 3)));
    void'(send(ref_model::op_buf_out(128, 40)));
    void'(send(ref_model::op_store(4'h5, 64, 7)));
    wait_cycles(200);
    egress_block = 1'b0;
    wait_egress();
    drain();
    check_registers_idle("egress");
  endtask

  task automatic test_buffer();
    int addr;
    int kind;
    int vl;
    bit [3:0] mask;
    int register;
    int taken;
    tdata_x_check = 1'b1;
    load_all_registers();
    drain();

    // two beats are taken ahead of any operation
    taken = ingress_cycles.size();
    push_beats(3);
    wait_cycles(40);
    if (ingress_cycles.size() - taken != 2 || s_axis_tready_seen !== 1'b0)
      fail($sformatf("%0d ingress beats taken with no operation waiting, s_axis_tready %b",
                     ingress_cycles.size() - taken, s_axis_tready_seen));
    void'(send(ref_model::op_buf_in(24, 400), -1, 1'b0));
    void'(send(ref_model::op_buf_out(24, 400)));
    wait_egress();

    // one ingress beat a cycle
    drain();
    taken = ingress_cycles.size();
    void'(send(ref_model::op_buf_in(128, 0)));
    wait_sent();
    while (ingress_cycles.size() < taken + 16)
      @(core_edge);
    if (ingress_cycles[taken + 15] - ingress_cycles[taken + 2] > 13 + 2)
      fail($sformatf("ingress beats 3 to 16 of a BUF_IN taken over %0d cycles",
                     ingress_cycles[taken + 15] - ingress_cycles[taken + 2] + 1));
    void'(send(ref_model::op_buf_out(128, 0)));
    wait_egress();

    // two frames to the same beats
    void'(send(ref_model::op_buf_in(128, 64)));
    void'(send(ref_model::op_buf_in(128, 64)));
    void'(send(ref_model::op_buf_out(128, 64)));
    void'(send(ref_model::op_buf_in(64, 72)));
    void'(send(ref_model::op_buf_out(128, 64)));

    // wrap at 511
    void'(send(ref_model::op_buf_in(128, 504)));
    void'(send(ref_model::op_buf_out(128, 504)));
    void'(send(ref_model::op_buf_out(64, 0)));
    void'(send(ref_model::op_buf_out(16, 511)));
    void'(send(ref_model::op_load(4'hF, 128, 3, 1'b1, 505)));
    void'(send(ref_model::op_store(4'hF, 128, 3)));
    void'(send(ref_model::op_store(4'b1010, 128, 9, 1'b1, 510)));
    void'(send(ref_model::op_buf_out(128, 510)));
    void'(send(ref_model::op_load(4'b0110, 64, 4, 1'b1, 509)));
    void'(send(ref_model::op_store(4'hF, 128, 4)));
    wait_egress();

    // random transfers with gaps on both streams
    fill_buffer();
    ingress_rate = 60;
    egress_rate = 60;
    for (int i = 0; i < 60; i++) begin
      addr = ref_model::random_percent(30) ? ref_model::random_range(BEATS - 16, BEATS - 1)
                                           : ref_model::random_below(BEATS);
      kind = ref_model::random_below(4);
      vl = ref_model::random_vl(0, 16);
      mask = ref_model::random_mask();
      register = ref_model::random_below(32);
      case (kind)
        0, 1: void'(send(ref_model::op_buf_in(vl, addr)));
        2: void'(send(ref_model::op_buf_out(vl, addr)));
        default: void'(send(ref_model::op_store(mask, vl, register, 1'b1, addr)));
      endcase
    end
    wait_egress();
    ingress_rate = 100;
    egress_rate = 100;
    fill_buffer();
    check_whole_buffer();
    drain();
    check_registers_idle("buffer");
  endtask

  task automatic triples_run(input string name, input bit [63:0] pattern [$], input int repeats,
                             output real measured, output real predicted, input bit measure = 1'b1);
    int first_seq;
    int starts [$];
    int period = repeats > 1 ? pattern.size() : 1;
    int first;
    int last;
    real bound = 0.0;
    real shifted;
    int best_depth;
    int best_agreeing;
    int agreeing;
    int start_of [int];
    int seq;
    int filler_seq;
    bit [63:0] filler_fma = ref_model::op_fma(4'hF, 8, 31, 31, 31, 31, 1'b0, 1'b0, 1'b0, 1'b1);
    int waited = 0;
    ref_model::timing_reset();

    // a load that waits for its beats holds an fma on v31, so the queue is full from the first fma on
    ingress_hold = 1'b1;
    push_beats(1, -1, 1'b1);
    seq = send(ref_model::op_load(4'hF, 8, 31), -1, 1'b0);
    seq = send(ref_model::op_fma(4'hF, 8, 31, 31, 31, 31));
    start_of[seq] = ref_model::timing_fma(ref_model::op_fma(4'hF, 8, 31, 31, 31, 31));
    first_seq = pushed;
    for (int r = 0; r < repeats; r++)
      foreach (pattern[i]) begin
        seq = send(pattern[i]);
        starts.push_back(ref_model::timing_fma(pattern[i]));
        start_of[seq] = starts[$];
      end

    // and a chain on v31 behind it, so that the last fmas of the pattern start with the queue full
    filler_seq = pushed;
    for (int i = 0; i <= 16; i++) begin
      void'(send(filler_fma));
      void'(ref_model::timing_fma(filler_fma));
    end
    while (!op_blocked && waited < 200) begin
      @(core_edge);
      waited++;
    end
    ingress_hold = 1'b0;
    wait_sent();
    if (!measure) begin
      measured = 0.0;
      predicted = 0.0;
      drain();
      return;
    end
    collect_fmas(first_seq, filler_seq);
    first = window_first + (period - window_first % period) % period;
    last = first + ((window_cycles.size() - 1 - first) / period) * period;
    measured = window_mean(name, first, last, 1'b0);
    predicted = predicted_mean(starts, first, last, 16);

    // allow one entry more or less of queue depth
    for (int depth = 15; depth <= 17; depth++) begin
      shifted = predicted_mean(starts, first, last, depth);
      if (shifted > bound)
        bound = shifted;
    end
    $display("%s: %0.3f cycles per fma, %0.3f by the dispatch rules", name, measured, predicted);
    if (measured > bound + 0.001) begin
      // name the fmas that start late, with the queue depth that fits the trace best
      best_depth = 16;
      best_agreeing = -1;
      for (int depth = 15; depth <= 17; depth++) begin
        agreeing = 0;
        for (int n = first + 1; n <= last; n++)
          agreeing += window_cycles[n] - window_cycles[n - 1] == starts[n - depth] - starts[n - depth - 1];
        if (agreeing > best_agreeing) begin
          best_agreeing = agreeing;
          best_depth = depth;
        end
      end
      for (int n = first + 1, shown = 0; n <= last && shown < 6; n++)
        if (window_cycles[n] - window_cycles[n - 1] != starts[n - best_depth] - starts[n - best_depth - 1]) begin
          $display("  fma %0d (%s) starts %0d cycles after fma %0d (%s), the rules give %0d",
                   n - best_depth, ref_model::op_text(pattern[(n - best_depth) % pattern.size()]),
                   window_cycles[n] - window_cycles[n - 1], n - best_depth - 1,
                   ref_model::op_text(pattern[(n - best_depth - 1) % pattern.size()]),
                   starts[n - best_depth] - starts[n - best_depth - 1]);
          shown++;
        end
      fail($sformatf("%s: %0.3f cycles per fma, the dispatch rules give %0.3f", name, measured, predicted));
    end
    check_starts(name, start_of);
    drain();
  endtask

  // with the queue kept full, an operation is taken in the cycle after the start of the one 16 places
  // ahead, so the gap between two handshakes is the gap between two starts, neither shorter nor longer
  function automatic void check_starts(string name, int start_of [int]);
    int depth = 16;
    int checked = 0;
    int wrong = 0;
    int seen;
    int rule;
    foreach (start_of[seq]) begin
      if (!start_of.exists(seq - 1))
        continue;
      seen = op_log[seq + depth].cycle - op_log[seq + depth - 1].cycle;
      rule = start_of[seq] - start_of[seq - 1];
      checked++;
      if (seen != rule) begin
        wrong++;
        if (wrong <= 4)
          $display("  fma %0d (%s) starts %0d cycles after fma %0d (%s), the rules give %0d", seq,
                   ref_model::op_text(op_log[seq].op), seen, seq - 1, ref_model::op_text(op_log[seq - 1].op), rule);
      end
    end
    $display("%s: %0d of %0d fma starts checked against the dispatch rules", name, checked, start_of.size());
    if (wrong > 0 || checked < start_of.size() - 2)
      fail($sformatf("%s: %0d of %0d fma starts differ from the dispatch rules", name, wrong, checked));
  endfunction

  task automatic test_bank_triples();
    bit [63:0] pattern [$];
    real measured;
    real predicted;
    real colliding = 0.0;
    int va;
    int vb;
    int vc;
    int vl;
    load_all_registers();
    drain();

    // every source in one bank, v1 = v0 * v4 + v8
    pattern = '{ref_model::op_fma(4'hF, 128, 1, 0, 4, 8)};
    triples_run("triples", pattern, 40, measured, predicted);
    colliding = measured;
    pattern = '{ref_model::op_fma(4'hF, 128, 2, 5, 9, 13), ref_model::op_fma(4'hF, 128, 3, 6, 6, 10),
                ref_model::op_fma(4'hF, 128, 7, 11, 15, 11), ref_model::op_fma(4'hF, 128, 12, 16, 20, 20)};
    triples_run("triples_shared", pattern, 12, measured, predicted);
    if (measured > colliding)
      colliding = measured;
    $display("FIGURE triples_cycles %0.2f", colliding);
    if (colliding > 16.0)
      fail($sformatf("colliding triples take %0.2f cycles per fma", colliding));

    // one idle cycle is not enough
    pattern = '{ref_model::op_fma(4'hF, 128, 10, 0, 1, 5),
                ref_model::op_fma(4'hF, 128, 11, 3, 4, 0, 1'b0, 1'b0, 1'b0, 1'b1)};
    triples_run("triples_two_idle", pattern, 24, measured, predicted);

    // db = 1 followed by db = 0
    pattern = '{ref_model::op_fma(4'hF, 128, 12, 0, 4, 1), ref_model::op_fma(4'hF, 128, 13, 0, 1, 2)};
    triples_run("triples_skew_change", pattern, 24, measured, predicted);

    // short fmas with trailing reads of the fma before the previous one
    pattern = '{ref_model::op_fma(4'hF, 8, 14, 0, 1, 5), ref_model::op_fma(4'hF, 8, 15, 2, 3, 3),
                ref_model::op_fma(4'hF, 16, 16, 8, 4, 9)};
    triples_run("triples_short", pattern, 16, measured, predicted);

    // random triples, sources 0 to 15, results 16 to 31, in a repeated block
    pattern.delete();
    for (int i = 0; i < 12; i++) begin
      va = ref_model::random_below(16);
      vb = ref_model::random_percent(15) ? va : ref_model::random_below(16);
      vc = ref_model::random_percent(15) ? (ref_model::random_percent(50) ? va : vb)
                                         : ref_model::random_below(16);
      vl = ref_model::random_percent(70) ? 128 : ref_model::random_vl(0, 16);
      pattern.push_back(ref_model::random_fma(4'hF, vl, 16 + i, va, vb, vc, 10));
    end
    triples_run("triples_random", pattern, 5, measured, predicted);
    $display("FIGURE triples_random_cycles %0.2f", measured);
    check_all_registers(REGS * WORDS * SLICES);
    drain();
    check_registers_idle("bank_triples");
  endtask

  task automatic test_forwarding();
    bit [63:0] pattern [$];
    real measured;
    real predicted;
    int producer;
    int consumer;
    int vl;
    int vd;
    int va;
    int vb;
    int vc;
    bit [3:0] mask;
    load_all_registers();
    drain();

    // producer of length d followed at once by a consumer through c
    pattern.delete();
    for (int d = 1; d <= 10; d++) begin
      producer = 16 + d % 8;
      consumer = 24 + d % 8;
      mask = ref_model::random_mask();
      pattern.push_back(ref_model::random_fma(mask, 8 * d, producer, d % 4, 4 + (d + 1) % 4, 8 + (d + 2) % 4));
      mask = ref_model::random_mask();
      vl = ref_model::random_vl(0, 16);
      pattern.push_back(ref_model::random_fma(mask, vl, consumer, 1, 6, producer));
    end

    // short producer, filler, consumer at distance 6 and beyond
    for (int d = 3; d <= 10; d++) begin
      producer = 16 + d % 8;
      mask = ref_model::random_mask();
      pattern.push_back(ref_model::op_fma(mask, 16, producer, 0, 5, 10));
      mask = ref_model::random_mask();
      pattern.push_back(ref_model::op_fma(mask, 8 * (d - 2), 31, 2, 7, 9));
      mask = ref_model::random_mask();
      vl = ref_model::random_vl(100, 4);
      pattern.push_back(ref_model::random_fma(mask, vl, 24 + d % 8, 3, 4, producer));
    end
    triples_run("forwarding_c", pattern, 3, measured, predicted);

    // chains of vl 8 through c, a and b
    pattern.delete();
    for (int i = 0; i < 8; i++)
      pattern.push_back(ref_model::op_fma(4'hF, 8, 20, 0, 1, 20, 1'b0, 1'b1, i[0]));
    for (int i = 0; i < 6; i++) begin
      mask = ref_model::random_mask();
      pattern.push_back(ref_model::op_fma(mask, 8, 21, 21, 2, 3));
    end
    for (int i = 0; i < 6; i++) begin
      mask = ref_model::random_mask();
      pattern.push_back(ref_model::op_fma(mask, 8, 22, 4, 22, 5, 1'b1));
    end
    for (int i = 0; i < 6; i++) begin
      vl = ref_model::random_vl(100, 3);
      pattern.push_back(ref_model::op_fma(4'hF, vl, 23, 23, 23, 23));
    end
    triples_run("forwarding_chains", pattern, 3, measured, predicted);

    // short after long, two producers of one register, vl 72 then a consumer
    pattern.delete();
    pattern.push_back(ref_model::op_fma(4'hF, 128, 16, 0, 1, 2));
    pattern.push_back(ref_model::op_fma(4'hF, 8, 24, 3, 5, 16));
    pattern.push_back(ref_model::op_fma(4'b0011, 16, 17, 4, 9, 14));
    pattern.push_back(ref_model::op_fma(4'b0110, 8, 17, 6, 11, 12));
    pattern.push_back(ref_model::op_fma(4'hF, 24, 25, 1, 2, 17));
    pattern.push_back(ref_model::op_fma(4'b1100, 24, 18, 0, 5, 10));
    pattern.push_back(ref_model::op_fma(4'b0101, 40, 18, 1, 3, 18));
    pattern.push_back(ref_model::op_fma(4'hF, 128, 26, 18, 7, 18));
    pattern.push_back(ref_model::op_fma(4'hF, 72, 19, 0, 1, 2));
    pattern.push_back(ref_model::op_fma(4'hF, 128, 27, 4, 9, 19));
    pattern.push_back(ref_model::op_fma(4'hF, 72, 20, 3, 6, 13));
    pattern.push_back(ref_model::op_fma(4'hF, 64, 28, 20, 5, 10));
    pattern.push_back(ref_model::op_fma(4'hF, 72, 21, 2, 7, 8));
    pattern.push_back(ref_model::op_fma(4'hF, 64, 29, 4, 21, 14));
    triples_run("forwarding_cases", pattern, 4, measured, predicted);

    // random dependences among a few registers, a block repeated
    pattern.delete();
    for (int i = 0; i < 16; i++) begin
      mask = ref_model::random_mask();
      vl = ref_model::random_vl(50, 10);
      vd = 16 + ref_model::random_below(6);
      va = ref_model::random_percent(50) ? 16 + ref_model::random_below(6) : ref_model::random_below(16);
      vb = ref_model::random_percent(30) ? 16 + ref_model::random_below(6) : ref_model::random_below(16);
      vc = ref_model::random_percent(70) ? 16 + ref_model::random_below(6) : ref_model::random_below(16);
      pattern.push_back(ref_model::random_fma(mask, vl, vd, va, vb, vc, 10));
    end
    triples_run("forwarding_random", pattern, 4, measured, predicted);

    // a consumer directly behind a producer of every length, through a and b
    pattern.delete();
    for (int n = 1; n <= 10; n++)
      for (int path = 0; path < 2; path++) begin
        mask = ref_model::random_mask();
        pattern.push_back(ref_model::random_fma(mask, 8 * n, 16 + n % 8, n % 4, 4 + n % 4, 8 + n % 4));
        mask = ref_model::random_mask();
        vl = ref_model::random_vl(0, 16);
        if (path == 0)
          pattern.push_back(ref_model::random_fma(mask, vl, 24 + n % 6, 16 + n % 8, 5, 10, 10));
        else
          pattern.push_back(ref_model::random_fma(mask, vl, 24 + n % 6, 7, 16 + n % 8, 3, 10));
      end
    triples_run("forwarding_ab", pattern, 3, measured, predicted);

    dependent_pairs();
    short_chains();
    check_all_registers(REGS * WORDS * SLICES / 2);
    drain();
    check_registers_idle("forwarding");
  endtask

  function automatic bit [63:0] fma_through(bit [3:0] mask, int vl, int vd, int path, int producer);
    int sources [3];
    for (int i = 0; i < 3; i++)
      sources[i] = ref_model::random_below(16);
    sources[path] = producer;
    return ref_model::random_fma(mask, vl, vd, sources[0], sources[1], sources[2], path == 2 ? 10 : 0);
  endfunction

  // a producer of every length and a consumer queued directly behind it through each source, with the
  // same, overlapping and disjoint masks, both results stored before anything overwrites them
  task automatic dependent_pairs();
    bit [3:0] producer_mask;
    bit [3:0] consumer_mask;
    int producer;
    int consumer;
    int consumer_vl;
    int sources [3];
    int pair = 0;
    for (int n = 1; n <= 10; n++)
      for (int path = 0; path < 3; path++)
        for (int relation = 0; relation < 3; relation++) begin
          producer = 16 + pair % 8;
          consumer = 24 + pair % 7;
          pair++;
          producer_mask = 4'(ref_model::random_range(1, 14));
          case (relation)
            0: consumer_mask = producer_mask;
            1: begin
              consumer_mask = ref_model::random_mask();
              while ((consumer_mask & producer_mask) == 0 || consumer_mask == producer_mask)
                consumer_mask = ref_model::random_mask();
            end
            default: consumer_mask = ~producer_mask;
          endcase
          consumer_vl = ref_model::random_vl(30, 3);
          for (int i = 0; i < 3; i++)
            sources[i] = ref_model::random_below(16);
          void'(send(ref_model::random_fma(producer_mask, 8 * n, producer, sources[0], sources[1], sources[2])));
          void'(send(fma_through(consumer_mask, consumer_vl, consumer, path, producer)));
          void'(send(ref_model::op_store(4'hF, consumer_vl, consumer)));
          void'(send(ref_model::op_store(4'hF, 8 * n, producer)));
          while (op_queue.size() > 24)
            @(core_edge);
        end
    wait_egress();
  endtask

  // chains of fmas of one to three words, each reading the one before through a, b or c
  task automatic short_chains();
    bit [3:0] mask;
    int vl;
    int path;
    int previous;
    for (int chain = 0; chain < 12; chain++) begin
      previous = ref_model::random_below(16);
      for (int link = 0; link < 6; link++) begin
        mask = ref_model::random_percent(50) ? 4'hF : ref_model::random_mask();
        vl = 8 * ref_model::random_range(1, 3);
        path = ref_model::random_below(3);
        void'(send(fma_through(mask, vl, 16 + link, path, previous)));
        previous = 16 + link;
      end
      for (int link = 0; link < 6; link++)
        void'(send(ref_model::op_store(4'hF, 24, 16 + link)));
      while (op_queue.size() > 24)
        @(core_edge);
    end
    wait_egress();
  endtask

  int store_first_beat;

  // cycles from the handshake of a store to its last egress beat
  task automatic store_latency(input bit [63:0] before_op, input bit [63:0] store, input bit store_first,
                               output int latency);
    int seq;
    if (store_first) begin
      seq = send(store);
      if (before_op != 64'd0)
        void'(send(before_op));
    end
    else begin
      if (before_op != 64'd0)
        void'(send(before_op));
      seq = send(store);
    end
    wait_egress();
    latency = egress_last_cycle[seq] - op_log[seq].cycle;
    store_first_beat = egress_first_cycle[seq] - op_log[seq].cycle;
    drain();
  endtask

  task automatic test_store_beside_fma();
    bit [63:0] store;
    bit [63:0] fma;
    bit [63:0] pattern [$];
    bit store_first;
    int alone;
    int beside;
    int worst = 0;
    int first_seq;
    real measured;
    load_all_registers();
    fill_buffer();
    drain();

    alone = 0;
    for (int v = 24; v < 32; v++) begin
      store_latency(64'd0, ref_model::op_store(4'hF, 128, v), 1'b1, beside);
      if (beside - store_first_beat != 15)
        fail($sformatf("16 beats of a STORE alone sent over %0d cycles", beside - store_first_beat + 1));
      if (beside > alone)
        alone = beside;
    end
    store_latency(64'd0, ref_model::op_buf_out(128, 77), 1'b1, beside);
    if (beside - store_first_beat != 15)
      fail($sformatf("16 beats of a BUF_OUT alone sent over %0d cycles", beside - store_first_beat + 1));
    $display("store of 16 beats alone: %0d cycles from handshake to last beat", alone);
    if (alone > 16 + 16)
      fail($sformatf("store alone takes %0d cycles to its last beat", alone));

    // a store taken after the fma starts one queue slot later, which the bound allows for
    for (int i = 0; i < 12; i++) begin
      case (i % 4)
        0: fma = ref_model::op_fma(4'hF, 128, 12, 0, 1, 2);
        1: fma = ref_model::op_fma(4'hF, 128, 13, 0, 4, 8);
        2: fma = ref_model::op_fma(4'hF, 128, 14, 1, 5, 3, 1'b0, 1'b0, 1'b0, 1'b1);
        default: fma = ref_model::op_fma(4'hF, 128, 15, 2, 2, 7);
      endcase
      store = ref_model::op_store(ref_model::random_mask(), 128, 24 + i % 8);
      store_first = i >= 6;
      store_latency(fma, store, store_first, beside);
      if (beside > worst)
        worst = beside;
      if (beside > alone + 3 + (store_first ? 0 : 1))
        fail($sformatf("store taken %s %s: last beat after %0d cycles (first after %0d), alone %0d",
                       store_first ? "before" : "after", ref_model::op_text(fma), beside, store_first_beat,
                       alone));
    end
    $display("FIGURE store_beside_cycles %0d", worst);

    // the fma stream keeps its rate beside stores
    pattern = '{ref_model::op_fma(4'hF, 128, 12, 0, 1, 2), ref_model::op_fma(4'hF, 128, 13, 4, 9, 14),
                ref_model::op_store(4'hF, 128, 26), ref_model::op_fma(4'hF, 128, 14, 8, 5, 10),
                ref_model::op_fma(4'hF, 128, 15, 0, 13, 6), ref_model::op_store(4'b1001, 128, 27)};
    first_seq = pushed;
    for (int r = 0; r < 8; r++)
      foreach (pattern[i])
        void'(send(pattern[i]));
    wait_sent();
    collect_fmas(first_seq);
    measured = window_mean("store_beside", window_first, window_cycles.size() - 1, 1'b0);
    if (measured > 16.0)
      fail($sformatf("fmas beside stores take %0.2f cycles each", measured));
    drain();

    // store to the buffer, then buffer readers of the same beats
    void'(send(ref_model::op_store(4'hF, 128, 25, 1'b1, 300)));
    void'(send(ref_model::op_buf_out(128, 300)));
    void'(send(ref_model::op_load(4'hF, 128, 30, 1'b1, 300)));
    void'(send(ref_model::op_store(4'hF, 128, 30)));
    void'(send(ref_model::op_fma(4'hF, 128, 12, 30, 1, 2)));
    void'(send(ref_model::op_store(4'b0101, 64, 12, 1'b1, 308)));
    void'(send(ref_model::op_load(4'hF, 128, 31, 1'b1, 300)));
    void'(send(ref_model::op_store(4'hF, 128, 31)));

    // masked stores to one beat, the later one writes the whole beat
    void'(send(ref_model::op_store(4'b0011, 8, 26, 1'b1, 200)));
    void'(send(ref_model::op_store(4'b0100, 8, 27, 1'b1, 200)));
    void'(send(ref_model::op_buf_out(8, 200)));
    void'(send(ref_model::op_store(4'b1111, 16, 28, 1'b1, 201)));
    void'(send(ref_model::op_store(4'b1000, 8, 29, 1'b1, 202)));
    void'(send(ref_model::op_buf_out(16, 200)));
    void'(send(ref_model::op_load(4'b0010, 24, 11, 1'b1, 200)));
    void'(send(ref_model::op_store(4'hF, 24, 11)));
    wait_egress();

    stores_beside_short_fmas(150);
    wait_egress();
    check_all_registers(REGS * WORDS * SLICES);
    check_whole_buffer();
    drain();
    check_registers_idle("store_beside_fma");
  endtask

  // stores of v0 to v15 beside short fmas into v16 to v31, with shared reads, every skew and stores of an
  // fma's own sources, the results stored at once so that none is overwritten unchecked
  task automatic stores_beside_short_fmas(int rounds);
    bit [63:0] fma;
    bit [63:0] store;
    bit [3:0] mask;
    int va;
    int vb;
    int vc;
    int vd;
    int vs;
    int words;
    int store_vl;
    bit to_buffer;
    int addr;
    int results [$];
    int lengths [$];
    for (int round = 0; round < rounds; round++) begin
      results.delete();
      lengths.delete();
      for (int i = 0; i < 3; i++) begin
        va = ref_model::random_below(16);
        vb = ref_model::random_below(16);
        vc = ref_model::random_below(16);
        case (ref_model::random_below(6))
          0: vb = va;
          1: vc = va;
          2: vc = vb;
          3: begin
            vb = va;
            vc = va;
          end
          default: ;
        endcase
        vd = 16 + (3 * round + i) % 16;
        words = ref_model::random_percent(80) ? ref_model::random_range(1, 3) : 16;
        mask = ref_model::random_percent(60) ? 4'hF : ref_model::random_mask();
        fma = ref_model::random_fma(mask, 8 * words, vd, va, vb, vc, 15);
        case (ref_model::random_below(5))
          0: vs = va;
          1: vs = vb;
          2: vs = vc;
          default: vs = ref_model::random_below(16);
        endcase
        mask = ref_model::random_percent(60) ? 4'hF : ref_model::random_mask();
        store_vl = 8 * ref_model::random_range(1, 4);
        to_buffer = ref_model::random_percent(25);
        addr = ref_model::random_below(BEATS);
        store = ref_model::op_store(mask, store_vl, vs, to_buffer, addr);
        if (ref_model::random_percent(50)) begin
          void'(send(store));
          void'(send(fma));
        end
        else begin
          void'(send(fma));
          void'(send(store));
        end
        results.push_back(vd);
        lengths.push_back(8 * words);
      end
      foreach (results[i])
        void'(send(ref_model::op_store(4'hF, lengths[i], results[i])));
      while (op_queue.size() > 24)
        @(core_edge);
    end
  endtask

  // reset positions reached inside a register access, by kind, in clk and csr_clk cycles from its request edge
  bit handshake_cycles [3][256];
  bit handshake_edges [3][32];

  // A register access, a write of CTRL or a read of ID, with a reset asserted in clk cycle step after the
  // edge that raises its request. The write differs from what CTRL holds.
  task automatic reset_in_handshake(bit core, bit port, int step, real phase_ns, bit write);
    logic [31:0] data;
    logic [31:0] ctrl;
    int kind = port ? (core ? 2 : 1) : 0;
    bit [31:0] previous = ref_model::ctrl;
    bit [31:0] written = previous == 32'h0000_0060 ? 32'h0000_0091 : 32'h0000_0060;
    bit done;
    int core_offset;
    int csr_offset;
    fork
      csr_transfer(write, write ? ADDR_CTRL : ADDR_ID, written, data, done);
      begin
        @(csr_raised);
        if (step == 0)
          #(0.5 * (core_rise_ns + period_ns - $realtime));
        else
          #(core_rise_ns + period_ns - $realtime + phase_ns + real'(step - 1) * period_ns);
        core_offset = cycle - csr_raise_cycle;
        csr_offset = csr_cycle - csr_raise_edge;
        if (core_offset != step)
          fail($sformatf("reset meant for clk cycle %0d of a register access came in cycle %0d", step, core_offset));
        else if (csr_offset < 32) begin
          handshake_cycles[kind][core_offset] = 1'b1;
          handshake_edges[kind][csr_offset] = 1'b1;
        end
        pulse_reset(core, port, 0.0);
      end
    join
    if (!done && !port)
      fail($sformatf("request held through a core reset in clk cycle %0d not answered", step));
    if (done && !write && data !== ID_VALUE)
      fail($sformatf("ID read with a reset in clk cycle %0d gave %h", step, data));
    if (!write)
      return;

    // a write cut by a reset lands or not, and a core reset may come after it
    csr_read(ADDR_CTRL, ctrl);
    compared_regs++;
    if (ctrl === CTRL_DRIVEN_IN_RESET)
      fail($sformatf("CTRL %h after a reset in clk cycle %0d: the write that the master drove only in the reset",
                     ctrl, step));
    else if (!(ctrl === written || ctrl === (core ? CTRL_RESET : previous)))
      fail($sformatf("CTRL %h after a reset in clk cycle %0d (previous %h, written %h, core reset %b)",
                     ctrl, step, previous, written, core));
    ref_model::ctrl = ctrl;
  endtask

  // a reset in every clk cycle, and so every csr_clk cycle, of a whole register access, for each kind
  task automatic handshake_sweep();
    logic [31:0] data;
    int span_cycles;
    int span_edges;
    int missed;
    real phases [3] = '{0.3, 0.5, 0.8};

    // After csr_ack falls, the request and answer levels still return to zero through both
    // synchronizers, so the sweep runs three csr_clk cycles past it.
    csr_read(ADDR_ID, data);
    span_edges = csr_done_edge - csr_raise_edge + 3;
    span_cycles = csr_done_cycle - csr_raise_cycle + int'($ceil(3.0 * csr_period_ns / period_ns));
    if (span_cycles >= 256 || span_edges >= 32) begin
      fail($sformatf("register access of %0d csr_clk and %0d clk cycles, longer than the sweep holds", span_edges,
                     span_cycles));
      return;
    end
    foreach (handshake_cycles[kind, step])
      handshake_cycles[kind][step] = 1'b0;
    foreach (handshake_edges[kind, edge_index])
      handshake_edges[kind][edge_index] = 1'b0;
    csr_gap_limit = 1;
    // Odd steps write where the core reset takes part and even steps read. Where the port reset is
    // alone, every step writes once and reads once, so that a write meets each cycle of it.
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step <= span_cycles; step++) begin
        reset_in_handshake(kind != 1, kind != 0, step, phases[kind] * period_ns, step % 2 == 1);
        if (kind == 1)
          reset_in_handshake(1'b0, 1'b1, step, phases[kind] * period_ns, step % 2 == 0);
      end
    csr_gap_limit = 4;
    expect_reg(ADDR_ID, ID_VALUE, "ID after the resets in register accesses");
    expect_reg(ADDR_CTRL, ref_model::ctrl, "CTRL after the resets in register accesses");
    for (int kind = 0; kind < 3; kind++) begin
      missed = 0;
      for (int step = 0; step <= span_cycles; step++)
        missed += !handshake_cycles[kind][step];
      for (int edge_index = 0; edge_index < span_edges; edge_index++)
        missed += !handshake_edges[kind][edge_index];
      if (missed > 0)
        fail($sformatf("resets of kind %0d missed %0d cycles of a register access", kind, missed));
    end
    $display("resets in register accesses: every one of %0d clk and %0d csr_clk cycles, for each kind",
             span_cycles + 1, span_edges);
  endtask

  // a read of ID in flight when a reset comes in traffic
  logic [31:0] flight_data;
  bit flight_answered;
  bit flight_over;

  task automatic reset_in_traffic(bit core, bit port, int situation);
    logic [31:0] data;
    bit [31:0] ctrl_before;
    int accepted_before;
    int taken_before;
    string what = $sformatf("reset core=%0d port=%0d situation %0d", core, port, situation);

    // state that only the core reset clears
    csr_write_reg(ADDR_CTRL, 32'h0000_0031);
    void'(send(64'h0123_4567_89AB_CDEF & 64'h1FFF_FFFF_FFFF_FFFF));
    drain();
    ctrl_before = ref_model::ctrl;

    // a read of ID in flight, then the operations
    flight_over = 1'b0;
    fork
      begin
        csr_transfer(1'b0, ADDR_ID, 32'd0, flight_data, flight_answered);
        flight_over = 1'b1;
      end
    join_none
    @(csr_raised);
    wait_cycles(ref_model::random_below(60));

    case (situation)
      0: void'(send(ref_model::op_fma(4'b1000, 128, 20, 0, 1, 2)));
      1: begin
        ingress_rate = 30;
        void'(send(ref_model::op_load(4'hF, 128, 21)));
      end
      default: begin
        egress_rate = 50;
        void'(send(ref_model::op_store(4'hF, 128, 5)));
        void'(send(ref_model::op_buf_out(128, 100)));
      end
    endcase
    wait_sent();
    wait_cycles(ref_model::random_range(3, 16));

    // reset at a random point of a cycle, with ops and a beat waiting on the ports
    @(core_edge);
    fork
      pulse_reset(core, port, 0.05 + 0.9 * period_ns * real'(ref_model::random_below(1000)) / 1000.0);
      begin
        #(0.5 * reset_hold_ns);
        void'(send(ref_model::op_load(4'hF, 16, 22)));
        void'(send(ref_model::op_fma(4'hF, 128, 23, 22, 1, 2)));
      end
    join
    ingress_rate = 100;
    egress_rate = 100;
    accepted_before = accepted;
    taken_before = ingress_cycles.size();
    fork
      begin
        csr_read(ADDR_CTRL, data);
        compared_regs++;
        if (data !== (core ? CTRL_RESET : ctrl_before))
          fail($sformatf("%s: CTRL %h right after the reset", what, data));
      end
      if (core) begin
        wait_cycles(6);
        if (accepted == accepted_before || ingress_cycles.size() == taken_before)
          fail($sformatf("%s: %0d operations and %0d ingress beats taken in 6 cycles after the reset", what,
                         accepted - accepted_before, ingress_cycles.size() - taken_before));
      end
    join
    wait (flight_over);
    if (!flight_answered && !port)
      fail($sformatf("%s: read in flight not answered", what));
    if (flight_answered && flight_data !== ID_VALUE)
      fail($sformatf("%s: read of ID in flight gave %h", what, flight_data));

    // then a load and an fma on every slice
    void'(send(ref_model::op_load(4'hF, 128, 24)));
    void'(send(ref_model::op_fma(4'hF, 128, 25, 24, 22, 3, 1'b1)));
    void'(send(ref_model::op_store(4'hF, 128, 22)));
    void'(send(ref_model::op_store(4'hF, 128, 23)));
    void'(send(ref_model::op_store(4'hF, 128, 24)));
    void'(send(ref_model::op_store(4'hF, 128, 25)));
    drain();
    check_registers_idle(what);
    expect_reg(ADDR_BIST_STATUS, 32'd0, {what, " BIST_STATUS"});
  endtask

  // BIST run to its end, so that BIST_STATUS holds a result for a reset to clear
  task automatic bist_to_done();
    logic [31:0] status;
    start_bist();
    for (int poll = 0; poll < 80; poll++) begin
      csr_read(ADDR_BIST_STATUS, status);
      if (status[1] === 1'b1)
        break;
    end
    compared_regs++;
    if (status !== 32'h0000_0002)
      fail($sformatf("BIST_STATUS %h at the end of BIST%s", status, timeout_note(status, 32'h0000_0002)));
    ref_model::bist_end(status);
  endtask

  // a read of ID raised during a reset and held until csr_ack, which gives the edge of its answer
  task automatic held_read(string what, output int ack_edge);
    int waited = 0;
    ack_edge = -1;
    forever begin
      @(csr_edge);
      if (csr_ack_seen === 1'b1)
        break;
      if (++waited > 1000) begin
        fail($sformatf("%s: held read not answered", what));
        csr_req_next = 1'b0;
        return;
      end
    end
    ack_edge = csr_cycle;
    compared_regs++;
    if (csr_rdata_seen !== ID_VALUE)
      fail($sformatf("%s: held read of ID gave %h", what, csr_rdata_seen));
    csr_req_next = 1'b0;
    waited = 0;
    do begin
      @(csr_edge);
      if (++waited > 1000) begin
        fail($sformatf("%s: csr_ack stays high after the held read", what));
        return;
      end
    end while (csr_ack_seen !== 1'b0);
  endtask

  // the core ports stay low on the two edges that the synchronizer takes, and are ready on the third
  task automatic core_release_edges(int release_cycle, string what);
    for (int count = 1; count <= 3; count++) begin
      @(core_edge);
      if (cycle != release_cycle + count)
        fail($sformatf("%s: clk edge %0d after the release counted as %0d", what, count, cycle - release_cycle));
      if (count < 3 && {op_ready_seen, s_axis_tready_seen, m_axis_tvalid_seen} !== 3'b000)
        fail($sformatf("%s: op_ready %b s_axis_tready %b m_axis_tvalid %b on clk edge %0d after the release", what,
                       op_ready_seen, s_axis_tready_seen, m_axis_tvalid_seen, count));
      if (count == 3 && {op_ready_seen, s_axis_tready_seen} !== 2'b11)
        fail($sformatf("%s: op_ready %b s_axis_tready %b on clk edge 3 after the release", what, op_ready_seen,
                       s_axis_tready_seen));
    end
  endtask

  // An operation, an ingress beat and a register read are offered during a reset and held. The release
  // is placed so that each synchronizer output rises on the second edge of its clock, and each port takes
  // its first transfer on the third. The egress port and csr_ack then follow at their idle latencies.
  task automatic first_transfers(bit core, bit port);
    string what = $sformatf("first transfers after reset core=%0d port=%0d", core, port);
    logic [31:0] data;
    int answer_edges;
    int egress_delay;
    int store_seq;
    int release_cycle;
    int release_edge;
    int taken_before;
    int ack_edge;
    int expected_edge;
    real release_ns;

    // CTRL off its reset value, both sticky errors and a count
    csr_write_reg(ADDR_CTRL, 32'h0000_0000);
    void'(send(64'd0));
    void'(send(ref_model::op_load(4'hF, 16, 4), 0));
    drain();
    check_registers_idle({what, ", before"});
    if (ref_model::ctrl == CTRL_RESET || !ref_model::illegal || !ref_model::framing || ref_model::op_count == 0)
      fail($sformatf("%s: registers at their reset values before the reset", what));

    // idle latencies, with every slice clock running
    store_seq = send(ref_model::op_store(4'hF, 8, 4));
    wait_egress();
    egress_delay = egress_first_cycle[store_seq] - op_log[store_seq].cycle;
    csr_read(ADDR_ID, data);
    answer_edges = csr_ack_edge - csr_raise_edge - 1;

    taken_before = ingress_cycles.size();
    release_ns = release_time(core && !port ? 0.3 : 4.6);
    fork
      pulse_reset(core, port, release_ns - reset_hold_ns - $realtime);
      begin
        #(release_ns - reset_hold_ns - $realtime + 5.0);
        store_seq = send(ref_model::op_store(4'hF, 8, 4));
        void'(send(ref_model::op_load(4'hF, 16, 6)));
        csr_write_next = 1'b0;
        csr_addr_next = ADDR_ID;
        csr_req_next = 1'b1;
      end
    join
    release_cycle = cycle;
    release_edge = csr_cycle;
    fork
      if (core)
        core_release_edges(release_cycle, what);
      held_read(what, ack_edge);
    join
    wait_egress();

    if (op_log.size() <= store_seq || ingress_cycles.size() <= taken_before ||
        !egress_first_cycle.exists(store_seq)) begin
      fail($sformatf("%s: operation, ingress beat or egress beat missing", what));
      return;
    end
    $display("%s: operation on clk edge %0d, egress %0d cycles after it, csr_ack on csr_clk edge %0d", what,
             op_log[store_seq].cycle - release_cycle, egress_first_cycle[store_seq] - op_log[store_seq].cycle,
             ack_edge - release_edge);

    // the core ports take their first transfers on the third clk edge, or go on through a port reset alone
    if (core && (op_log[store_seq].cycle != release_cycle + 3 || ingress_cycles[taken_before] != release_cycle + 3))
      fail($sformatf("%s: first operation on clk edge %0d and first ingress beat on edge %0d after the release", what,
                     op_log[store_seq].cycle - release_cycle, ingress_cycles[taken_before] - release_cycle));
    if (!core && (op_log[store_seq].cycle > release_cycle || ingress_cycles[taken_before] > release_cycle))
      fail($sformatf("%s: operation or ingress beat held by the register port reset", what));
    if (egress_first_cycle[store_seq] - op_log[store_seq].cycle != egress_delay)
      fail($sformatf("%s: first egress beat %0d cycles after its STORE, %0d when idle", what,
                     egress_first_cycle[store_seq] - op_log[store_seq].cycle, egress_delay));

    // The register port takes the read on its third csr_clk edge. After a core reset alone, the core takes
    // it in its own first cycle, within 4.5 ns of a csr_clk edge, and answers as for a request raised on that edge.
    expected_edge = release_edge + answer_edges + (port ? 3 : 0);
    if (ack_edge != expected_edge)
      fail($sformatf("%s: csr_ack seen on csr_clk edge %0d after the release, expected %0d", what,
                     ack_edge - release_edge, expected_edge - release_edge));

    // registers cleared or kept, and the loaded beats read back
    void'(send(ref_model::op_store(4'hF, 16, 6)));
    drain();
    check_registers_idle(what);
    if (core)
      wait_gated(4'h0, what);
  endtask

  task automatic test_resets();
    // registers and sticky state after the minimum pulse, and the first transfer on every port
    bist_to_done();
    first_transfers(1'b0, 1'b1);
    first_transfers(1'b1, 1'b1);
    first_transfers(1'b1, 1'b0);

    load_all_registers();
    fill_buffer();
    drain();
    for (int kind = 0; kind < 3; kind++)
      for (int situation = 0; situation < 3; situation++)
        reset_in_traffic(kind != 1, kind != 0, situation);
    handshake_sweep();
    check_all_registers(REGS * WORDS * SLICES / 2);
    check_whole_buffer();
    drain();
    check_registers_idle("resets");
    $display("minimum reset pulses: %0d core, %0d register port, %0d both", minimum_pulses[0], minimum_pulses[1],
             minimum_pulses[2]);
    if (minimum_pulses[0] == 0 || minimum_pulses[1] == 0 || minimum_pulses[2] == 0)
      fail("a kind of reset never pulsed at the minimum length");
  endtask

  int bist_start_raised;
  int bist_start_acked;

  // bist injection at the slice ports, applied by tb/vdsp_bist_fault.sv where it is bound
  bit [3:0] bound_slices = 4'h0;
  bit [3:0] silent_slices = 4'h0;
  bit [3:0] fail_forced_slices = 4'h0;
  bit [3:0] forced_fail = 4'h0;

  // BIST alone in the block gets a STATUS read ahead of every BIST_STATUS poll
  bit bist_from_idle = 1'b0;
  int bist_accepted = 0;
  logic [31:0] busy_status;

  function automatic bit bist_alone();
    return bist_from_idle && accepted == bist_accepted && op_queue.size() == 0;
  endfunction

  task automatic start_bist();
    bist_from_idle = op_queue.size() == 0 && ref_model::unsettled.size() == 0;
    bist_accepted = accepted;
    csr_write_reg(ADDR_BIST_CTRL, 32'h1);
    bist_start_raised = csr_raise_cycle;
    bist_start_acked = csr_ack_cycle;
    ref_model::bist();
  endtask

  // Running stays 1 from the answer to the start until the end of BIST, so a STATUS read made just
  // ahead of a poll that shows running must show busy.
  function automatic void check_busy(logic [31:0] polled, string what);
    if (polled[0] !== 1'b1)
      return;
    compared_regs++;
    if (busy_status[2] !== 1'b1)
      fail($sformatf("%s: STATUS.busy is %b (STATUS %h) just ahead of BIST_STATUS %h with running 1", what,
                     busy_status[2], busy_status, polled));
    else if (busy_status[3] === 1'b1 && busy_status !== ref_model::status_idle())
      fail($sformatf("%s: STATUS %h with the queue empty while BIST runs, expected %h", what, busy_status,
                     ref_model::status_idle()));
  endfunction

  // with nothing taken since an idle start, busy falls with running
  task automatic check_busy_fall(string what);
    if (bist_alone())
      expect_reg(ADDR_STATUS, ref_model::status_idle(), {what, ": STATUS.busy right after BIST_STATUS.done"});
  endtask

  // poll BIST_STATUS until done, checking that queued work waits and that done comes within its bounds
  task automatic wait_bist(input int watched_seq, input bit second_start, output real took_ns);
    logic [31:0] status;
    logic [31:0] count_first;
    logic [31:0] count_again;
    int last_running_cycle = -1;
    int request_cycle;
    int start_raised = bist_start_raised;
    int start_acked = bist_start_acked;
    int status_acked = -1;
    int done_acked;
    bit paired = 1'b0;
    real begin_ns = $realtime;
    bit seen_running = 1'b0;
    took_ns = 0.0;
    forever begin
      paired = bist_alone();
      if (paired) begin
        csr_read(ADDR_STATUS, busy_status);
        status_acked = csr_ack_cycle;
      end
      request_cycle = cycle;
      csr_read(ADDR_BIST_STATUS, status);
      if (paired)
        check_busy(status, "BIST alone");
      if (status[1] !== 1'b1 && csr_raise_cycle - start_acked > bist_most_cycles)
        fail($sformatf("BIST_STATUS %h more than %0d cycles after the start was answered", status,
                       bist_most_cycles));
      if (status[27:24] !== 4'h0)
        fail($sformatf("BIST_STATUS %h while every slice answers%s", status, timeout_note(status, 32'd0)));
      if (status[0] === 1'b1) begin
        last_running_cycle = request_cycle;
        if (!seen_running) begin
          seen_running = 1'b1;
          csr_read(ADDR_OP_COUNT, count_first);
          if (watched_seq >= 0)
            expect_reg(ADDR_STATUS, 32'h0000_0004, "STATUS while BIST runs with work queued", 32'h0000_000C);
          if (second_start)
            csr_write_reg(ADDR_BIST_CTRL, 32'h1);
          csr_read(ADDR_BIST_STATUS, status);
          if (status[0] === 1'b1) begin
            csr_read(ADDR_OP_COUNT, count_again);
            compared_regs++;
            if (count_again !== count_first)
              fail($sformatf("operations started during BIST: OP_COUNT %0d then %0d", count_first, count_again));
          end
        end
      end
      else if (status[1] === 1'b1)
        break;
      if ($realtime - begin_ns > 40000.0) begin
        fail($sformatf("BIST not done after %0.0f ns, BIST_STATUS %h", $realtime - begin_ns, status));
        return;
      end
    end
    took_ns = $realtime - begin_ns;
    compared_regs++;
    if (status !== 32'h0000_0002)
      fail($sformatf("BIST_STATUS %h at the end of BIST%s", status, timeout_note(status, 32'h0000_0002)));
    if (!seen_running)
      fail("BIST_STATUS.running never seen");

    // The start reached the core after its request rose, and the done read was made before its answer.
    // A STATUS read ahead of that read with busy low already shows BIST over.
    done_acked = csr_ack_cycle;
    if (paired && busy_status[2] === 1'b0)
      done_acked = status_acked;
    $display("BIST done seen %0d to %0d cycles after the start", done_acked - start_raised,
             done_acked - start_acked);
    if (done_acked - start_raised < bist_least_cycles)
      fail($sformatf("BIST done at most %0d cycles after its start reached the core", done_acked - start_raised));
    ref_model::bist_end(status);
    check_busy_fall("BIST alone");
    if (watched_seq >= 0) begin
      if (!egress_first_cycle.exists(watched_seq))
        wait_egress();
      if (egress_first_cycle.exists(watched_seq) && egress_first_cycle[watched_seq] <= last_running_cycle)
        fail($sformatf("an operation queued during BIST sent its first beat at cycle %0d, BIST running at %0d",
                       egress_first_cycle[watched_seq], last_running_cycle));
    end
  endtask

  // every register of every slice and every buffer beat, all zero where nothing wrote since BIST
  task automatic check_bist_zeros(string what);
    int zero_words = 0;
    int zero_beats = 0;
    for (int s = 0; s < SLICES; s++)
      for (int v = 0; v < REGS; v++)
        for (int w = 0; w < WORDS; w++)
          zero_words += ref_model::reg_defined[s][v][w] && ref_model::reg_data[s][v][w] == 64'd0;
    for (int b = 0; b < BEATS; b++)
      zero_beats += ref_model::buffer_defined[b] == 4'hF && ref_model::buffer_data[b] == 256'd0;
    $display("%s: %0d register words and %0d buffer beats expected zero", what, zero_words, zero_beats);
    check_all_registers();
    check_whole_buffer();
  endtask

  function automatic bit [31:0] timeout_result(bit [3:0] silent, bit [3:0] forced, bit [3:0] pattern);
    bit [31:0] result = 32'h0000_0002;
    for (int s = 0; s < SLICES; s++)
      if (silent[s]) begin
        result[4 + 4 * s +: 4] = 4'hF;
        result[24 + s] = 1'b1;
      end
      else if (forced[s])
        result[4 + 4 * s +: 4] = pattern;
    result[2] = result[19:4] != 16'd0;
    return result;
  endfunction

  // BIST from an idle block with the silent slices' bist_done held low and the forced ones' bist_fail
  // set to the pattern, both at the slice port
  task automatic bist_timeout(input bit [3:0] silent, input bit [3:0] forced, input bit [3:0] pattern);
    string what = $sformatf("BIST with slices %b silent and %b failing %b", silent, forced & ~silent, pattern);
    bit [31:0] expected = timeout_result(silent, forced, pattern);
    logic [31:0] status;
    int start_raised;
    int start_acked;
    int busy_raised = -1;
    int status_raised;
    int status_acked;
    int done_acked;
    bit first = 1'b1;
    silent_slices = silent;
    fail_forced_slices = forced;
    forced_fail = pattern;
    wait_cycles(2);
    start_bist();
    start_raised = bist_start_raised;
    start_acked = bist_start_acked;

    // sparse polls until near the time-out, then back to back
    forever begin
      csr_read(ADDR_STATUS, busy_status);
      status_raised = csr_raise_cycle;
      status_acked = csr_ack_cycle;
      csr_read(ADDR_BIST_STATUS, status);
      check_busy(status, what);
      compared_regs++;

      // Nothing is queued, so STATUS.busy shows whether BIST still runs. The STATUS read then stands in
      // for a poll in the bounds on done, which stay as tight as with BIST_STATUS polls alone.
      if (busy_status[3:2] === 2'b11)
        busy_raised = status_raised;
      if (status[1] === 1'b1) begin
        done_acked = busy_status[3:2] === 2'b10 ? status_acked : csr_ack_cycle;
        break;
      end
      if (first && status !== 32'h0000_0001)
        fail($sformatf("%s: BIST_STATUS %h on the first read after the start%s", what, status,
                       timeout_note(status, 32'h0000_0001)));
      else if (status[0] !== 1'b1)
        fail($sformatf("%s: BIST_STATUS %h before the time-out", what, status));
      else if (status[27:24] !== 4'h0 && csr_ack_cycle - start_raised < bist_timeout_least - 1)
        fail($sformatf("%s: BIST_STATUS %h %0d cycles after the start, before the time-out%s", what, status,
                       csr_ack_cycle - start_raised, timeout_note(status, 32'd0)));
      first = 1'b0;
      busy_raised = csr_raise_cycle;
      if (busy_raised - start_acked > bist_timeout_most + 2000) begin
        fail($sformatf("%s: not done %0d cycles after the start was answered", what, busy_raised - start_acked));
        silent_slices = 4'h0;
        fail_forced_slices = 4'h0;
        return;
      end
      if (cycle - start_acked < bist_timeout_least - 1100)
        wait_cycles(1000);
    end

    // the start reached the core between its raise and its answer
    $display("%s: done %0d to %0d cycles after the start", what, busy_raised - start_acked,
             done_acked - start_raised);
    if (first)
      fail($sformatf("%s: BIST_STATUS.running never seen", what));
    if (done_acked - start_raised < bist_timeout_least)
      fail($sformatf("%s: done at most %0d cycles after the start reached the core", what,
                     done_acked - start_raised));
    if (busy_raised - start_acked >= bist_timeout_most)
      fail($sformatf("%s: done later than %0d cycles after the start reached the core", what,
                     busy_raised - start_acked));
    ref_model::bist_end(status);
    check_busy_fall(what);

    // silent slices fail every bank, the others keep their own result
    for (int s = 0; s < SLICES; s++)
      if (status[4 + 4 * s +: 4] !== expected[4 + 4 * s +: 4])
        fail($sformatf("%s: slice %0d bank fail bits %b, expected %b", what, s, status[4 + 4 * s +: 4],
                       expected[4 + 4 * s +: 4]));
    if (status[23:20] !== 4'h0)
      fail($sformatf("%s: buffer fail bits %b", what, status[23:20]));

    // slice_timeout only for the silent slices, whatever the others' banks reported
    for (int s = 0; s < SLICES; s++)
      if (status[24 + s] !== expected[24 + s])
        fail($sformatf("%s: slice_timeout bit %0d is %b for slice %0d, which %s", what, 24 + s, status[24 + s], s,
                       silent[s] ? "never answered" : $sformatf("answered with bank fail bits %b",
                                                                 expected[4 + 4 * s +: 4])));
    if ({status[31:28], status[3:0]} !== {expected[31:28], expected[3:0]})
      fail($sformatf("%s: BIST_STATUS %h, expected %h", what, status, expected));

    // release after the check, the result stays
    silent_slices = 4'h0;
    fail_forced_slices = 4'h0;
    wait_cycles(20);
    expect_reg(ADDR_BIST_STATUS, expected, {what, ": BIST_STATUS after the force is released"});
    ref_model::bist_end(expected);
  endtask

  // time-outs with every slice silent once, a core reset between them, then a clean run
  task automatic test_bist_timeout();
    real took;
    if (bound_slices !== 4'hF)
      fail($sformatf("BIST injection bound in slices %b only", bound_slices));
    bist_timeout(4'b1010, 4'b0100, 4'b1101);

    // the core reset clears the time-out result
    @(core_edge);
    pulse_reset(1'b1, 1'b0, 0.4 * period_ns);
    wait_cycles(10);
    expect_reg(ADDR_BIST_STATUS, 32'd0, "BIST_STATUS after a core reset that follows a time-out");
    check_registers_idle("core reset after a time-out");

    // The answering slices fail all four banks, so every bank bit is set and only slice_timeout
    // tells the silent slices apart.
    bist_timeout(4'b0101, 4'b1010, 4'b1111);

    // the next start clears it
    start_bist();
    expect_reg(ADDR_BIST_STATUS, 32'h0000_0001, "BIST_STATUS after a start that follows a time-out");
    wait_bist(-1, 1'b0, took);
    check_registers_idle("bist after time-outs");
  endtask

  task automatic test_bist();
    real took;
    int watched;
    int taken;
    logic [31:0] status;
    logic [31:0] gates;
    load_all_registers();
    fill_buffer();
    drain();

    // start during an fma and a buf_in that waits for its beats
    ingress_hold = 1'b1;
    void'(send(ref_model::op_fma(4'hF, 128, 12, 0, 1, 2)));
    void'(send(ref_model::op_buf_in(128, 32)));
    void'(send(ref_model::op_store(4'hF, 128, 12)));
    wait_sent();
    wait_cycles(4);
    start_bist();
    void'(send(ref_model::op_load(4'hF, 128, 5)));
    void'(send(ref_model::op_load(4'b0110, 64, 6)));
    watched = send(ref_model::op_store(4'hF, 128, 5));
    void'(send(ref_model::op_fma(4'hF, 128, 7, 5, 5, 5, 1'b1)));
    void'(send(ref_model::op_store(4'hF, 128, 7)));
    void'(send(ref_model::op_buf_in(64, 64)));
    void'(send(ref_model::op_buf_out(64, 64)));
    wait_cycles(20);
    ingress_hold = 1'b0;
    wait_bist(watched, 1'b1, took);
    $display("FIGURE bist_ns %0.0f", took);
    wait_egress();
    #(3000.0);
    expect_reg(ADDR_BIST_STATUS, 32'h0000_0002, "BIST_STATUS after a second start during BIST");
    drain();
    check_registers_idle("bist with traffic");
    check_bist_zeros("after BIST with traffic");

    // start with every slice gated, then fill the queue while BIST holds it
    load_all_registers();
    fill_buffer();
    drain();
    wait_gated(4'h0, "before BIST");
    start_bist();
    taken = accepted;
    for (int i = 0; i < 20; i++)
      if (i % 2 == 0)
        void'(send(ref_model::op_store(4'hF, 128, i, i % 4 == 0, 16 * i)));
      else
        void'(send(ref_model::op_fma(4'b0001 << (i % 4), 8, 10 + i % 4, 0, 1, 2)));
    csr_read(ADDR_BIST_STATUS, status);
    csr_read(ADDR_GATE_STATE, gates);
    if (status[0] === 1'b1) begin
      csr_read(ADDR_BIST_STATUS, status);
      compared_regs++;
      if (status[0] === 1'b1 && gates !== 32'h0000_000F)
        fail($sformatf("GATE_STATE %h while BIST runs", gates));
      if (status[0] === 1'b1 && (accepted - taken != 16 || op_ready_seen !== 1'b0))
        fail($sformatf("queue took %0d operations during BIST, op_ready %b", accepted - taken, op_ready_seen));
    end
    else
      fail("BIST not running after its start");
    wait_bist(-1, 1'b0, took);
    wait_cycles(10);
    expect_reg(ADDR_BIST_STATUS, 32'h0000_0002, "BIST_STATUS stays done");
    check_bist_zeros("after BIST");

    // registers and buffer written after BIST read back
    load_all_registers();
    for (int k = 0; k < 8; k++)
      void'(send(ref_model::op_buf_in(128, 64 * k)));
    for (int k = 0; k < 8; k++)
      void'(send(ref_model::op_buf_out(128, 64 * k)));
    void'(send(ref_model::op_fma(4'hF, 128, 9, 1, 2, 3)));
    check_all_registers(REGS * WORDS * SLICES);
    drain();
    check_registers_idle("bist");

    // busy follows running with nothing queued
    start_bist();
    wait_bist(-1, 1'b0, took);
    check_registers_idle("bist from idle");

    // waiting for busy to fall never cuts a BIST short
    start_bist();
    drain();
    expect_reg(ADDR_BIST_STATUS, 32'h0000_0002, "BIST_STATUS once STATUS.busy has fallen after a start");
    ref_model::bist_end(32'h0000_0002);
    check_registers_idle("bist waited on busy");

    // BIST runs once for a start that no register access follows
    start_bist();
    wait_cycles(bist_most_cycles);
    expect_reg(ADDR_BIST_STATUS, 32'h0000_0002, "BIST_STATUS long after a start with the register port idle");
    ref_model::bist_end(32'h0000_0002);
    check_registers_idle("bist once");

    // the core reset clears the result
    @(core_edge);
    pulse_reset(1'b1, 1'b0, 0.4 * period_ns);
    wait_cycles(10);
    expect_reg(ADDR_BIST_STATUS, 32'd0, "BIST_STATUS after a core reset");
  endtask

  task automatic test_csr();
    logic [31:0] data;
    bit [63:0] bad;
    int unmapped [$] = '{12'h01C, 12'h028, 12'h02C, 12'h040, 12'h100, 12'h800, 12'hFFC};

    // reset values
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    expect_reg(ADDR_CTRL, CTRL_RESET, "CTRL reset value");
    expect_reg(ADDR_STATUS, 32'h0000_0008, "STATUS reset value with the queue empty");
    expect_reg(ADDR_ERR_OP_LO, 32'd0, "ERR_OP_LO reset value");
    expect_reg(ADDR_ERR_OP_HI, 32'd0, "ERR_OP_HI reset value");
    expect_reg(ADDR_OP_COUNT, 32'd0, "OP_COUNT reset value");
    expect_reg(ADDR_BIST_CTRL, 32'd0, "BIST_CTRL reads zero");
    expect_reg(ADDR_BIST_STATUS, 32'd0, "BIST_STATUS reset value");
    wait_gated(4'h0, "GATE_STATE after reset");
    foreach (unmapped[i])
      expect_reg(12'(unmapped[i]), 32'd0, "unmapped address");

    // writes to read-only and unmapped addresses
    foreach (unmapped[i])
      csr_write_reg(12'(unmapped[i]), 32'hFFFF_FFFF);
    csr_write_reg(ADDR_ID, 32'hFFFF_FFFF);
    csr_write_reg(ADDR_ERR_OP_LO, 32'hFFFF_FFFF);
    csr_write_reg(ADDR_ERR_OP_HI, 32'hFFFF_FFFF);
    csr_write_reg(ADDR_GATE_STATE, 32'hFFFF_FFFF);
    csr_write_reg(ADDR_OP_COUNT, 32'hFFFF_FFFF);
    csr_write_reg(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    csr_write_reg(ADDR_BIST_CTRL, 32'h0000_0000);
    csr_write_reg(ADDR_STATUS, 32'h0000_0000);
    expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
    expect_reg(ADDR_ERR_OP_LO, 32'd0, "ERR_OP_LO after a write");
    expect_reg(ADDR_ERR_OP_HI, 32'd0, "ERR_OP_HI after a write");
    expect_reg(ADDR_OP_COUNT, 32'd0, "OP_COUNT after a write");
    expect_reg(ADDR_BIST_STATUS, 32'd0, "BIST_STATUS after a write");
    expect_reg(ADDR_STATUS, 32'h0000_0008, "STATUS after writes");
    foreach (unmapped[i])
      expect_reg(12'(unmapped[i]), 32'd0, "unmapped address after a write");

    // CTRL bits, and byte address bits 1:0 ignored
    csr_write_reg(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_reg(ADDR_CTRL, 32'h0000_00F1, "CTRL all ones");
    csr_write_reg(ADDR_CTRL, 32'h0000_0000);
    expect_reg(ADDR_CTRL, 32'h0000_0000, "CTRL zero");
    csr_write_reg(12'h006, 32'h0000_00A1);
    expect_reg(12'h007, 32'h0000_00A1, "CTRL through byte address 7");
    expect_reg(12'h001, ID_VALUE, "ID through byte address 1");
    csr_write_reg(ADDR_CTRL, CTRL_RESET);

    // illegal operations and ERR_OP
    load_all_registers();
    bad[63:32] = ref_model::random_word();
    bad[31:0] = ref_model::random_word();
    bad[63:61] = 3'd0;
    void'(send(bad));
    void'(send(ref_model::op_fma(4'hF, 8, 1, 2, 3, 4)));
    bad[63:61] = 3'd6;
    void'(send(bad));
    void'(send(ref_model::op_load(4'h0, 8, 1)));
    drain();
    check_registers_idle("after illegal operations");
    csr_write_reg(ADDR_STATUS, 32'h0000_000E);
    expect_reg(ADDR_STATUS, ref_model::status_idle(), "STATUS after writing ones to other bits");
    csr_write_reg(ADDR_STATUS, 32'h0000_0001);
    ref_model::illegal = 1'b0;
    check_registers_idle("after clearing illegal");
    bad = ref_model::op_store(4'h0, 16, 3);
    bad[31:25] = 7'h55;
    void'(send(bad));
    bad = {3'd7, 61'h0};
    void'(send(bad));
    void'(send(ref_model::op_fma(4'h0, 128, 1, 2, 3, 4)));
    drain();
    check_registers_idle("second illegal capture");

    // framing
    void'(send(ref_model::op_load(4'hF, 32, 6), 0));
    void'(send(ref_model::op_buf_in(16, 10), 1));
    void'(send(ref_model::op_buf_in(24, 30), 2));
    void'(send(ref_model::op_load(4'h3, 8, 7)));
    drain();
    check_registers_idle("framing");
    csr_write_reg(ADDR_STATUS, 32'h0000_0002);
    ref_model::framing = 1'b0;
    check_registers_idle("after clearing framing");
    void'(send(ref_model::op_load(4'hF, 16, 8), 7));
    drain();
    csr_write_reg(ADDR_STATUS, 32'h0000_0003);
    ref_model::framing = 1'b0;
    ref_model::illegal = 1'b0;
    check_registers_idle("after clearing both");

    // busy and queue_empty with a load that waits for its beats
    ingress_hold = 1'b1;
    void'(send(ref_model::op_load(4'hF, 128, 9)));
    void'(send(ref_model::op_store(4'hF, 128, 9)));
    wait_sent();
    wait_cycles(4);
    expect_reg(ADDR_STATUS, 32'h0000_0004, "STATUS with a load waiting and an op queued", 32'h0000_000C);
    ingress_hold = 1'b0;
    drain();

    // clock gating
    wait_gated(4'h0, "auto_gate idle");
    for (int i = 0; i < 16; i++)
      void'(send(ref_model::op_fma(4'b0100, 128, 16 + i % 8, 0, 1, 2)));
    wait_cycles(20);
    expect_reg(ADDR_GATE_STATE, 32'h0000_0004, "GATE_STATE with slice 2 busy");
    drain();
    wait_gated(4'h0, "slice 2 gated again");
    csr_write_reg(ADDR_CTRL, 32'h0000_0000);
    void'(send(ref_model::op_fma(4'hF, 8, 20, 0, 1, 2)));
    drain();
    wait_gated(4'hF, "auto_gate off");
    csr_write_reg(ADDR_CTRL, 32'h0000_0051);
    void'(send(ref_model::op_fma(4'hF, 8, 21, 0, 1, 2)));
    drain();
    wait_gated(4'h5, "gate_off slices 0 and 2");
    csr_write_reg(ADDR_CTRL, 32'h0000_0081);
    void'(send(ref_model::op_fma(4'h1, 8, 22, 0, 1, 2)));
    drain();
    wait_gated(4'h8, "gate_off slice 3");
    csr_write_reg(ADDR_CTRL, CTRL_RESET);
    void'(send(ref_model::op_fma(4'hF, 8, 23, 0, 1, 2)));
    drain();
    wait_gated(4'h0, "auto_gate back on");

    check_all_registers(REGS * WORDS * SLICES);
    drain();
    check_registers_idle("csr");
  endtask

  // each test runs in its own process, which keeps every generated routine small

  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin : run_workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin : run_one_slice
    wait (test_started);
    if (test_name == "one_slice") begin
      test_one_slice();
      test_finished = 1'b1;
    end
  end

  initial begin : run_idle
    wait (test_started);
    if (test_name == "idle") begin
      test_idle();
      test_finished = 1'b1;
    end
  end

  initial begin : run_random
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

  initial begin : run_egress
    wait (test_started);
    if (test_name == "egress") begin
      test_egress();
      test_finished = 1'b1;
    end
  end

  initial begin : run_buffer
    wait (test_started);
    if (test_name == "buffer") begin
      test_buffer();
      test_finished = 1'b1;
    end
  end

  initial begin : run_bank_triples
    wait (test_started);
    if (test_name == "bank_triples") begin
      test_bank_triples();
      test_finished = 1'b1;
    end
  end

  initial begin : run_forwarding
    wait (test_started);
    if (test_name == "forwarding") begin
      test_forwarding();
      test_finished = 1'b1;
    end
  end

  initial begin : run_store_beside_fma
    wait (test_started);
    if (test_name == "store_beside_fma") begin
      test_store_beside_fma();
      test_finished = 1'b1;
    end
  end

  initial begin : run_resets
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_finished = 1'b1;
    end
  end

  initial begin : run_bist
    wait (test_started);
    if (test_name == "bist") begin
      test_bist();
      test_finished = 1'b1;
    end
  end

  initial begin : run_bist_timeout
    wait (test_started);
    if (test_name == "bist_timeout") begin
      test_bist_timeout();
      test_finished = 1'b1;
    end
  end

  initial begin : run_csr
    wait (test_started);
    if (test_name == "csr") begin
      test_csr();
      test_finished = 1'b1;
    end
  end

  // main

  initial begin : watchdog
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin : main
    int vectors;
    int mismatches;
    real value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", value))
      period_ns = value;
    reset_hold_ns = (32.0 * period_ns > 4.0 * csr_period_ns) ? 32.0 * period_ns : 4.0 * csr_period_ns;
    ref_model::random_seed(seed);
    ref_model::init();
    case (test_name)
      "workload", "one_slice", "idle", "random", "egress", "buffer", "bank_triples", "forwarding",
      "store_beside_fma", "csr": watchdog_ns = 150000.0;
      "bist", "bist_timeout", "resets": watchdog_ns = 300000.0;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_finished = 1'b1;
      end
    endcase

    mismatches = ref_model::check_lane_vectors("tests/cases/lane_vectors.hex", vectors);
    if (mismatches != 0 || vectors == 0)
      fail($sformatf("lane model against tests/cases/lane_vectors.hex: %0d vectors, %0d mismatches",
                     vectors, mismatches));

    power_up();
    $display("test %s seed %0d, lane model checked on %0d vectors", test_name, seed, vectors);
    test_started = 1'b1;
    wait (test_finished);

    $display("%0d egress beats and %0d register reads compared, %0d errors, %0.0f ns",
             compared_beats, compared_regs, errors, $realtime);
    if (errors == 0 && compared_beats + compared_regs > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
