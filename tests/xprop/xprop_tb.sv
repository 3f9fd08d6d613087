module xprop_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam real PERIOD_NS = 1.01725;
  localparam real CSR_PERIOD_NS = 10.0;
  localparam real CSR_PHASE_NS = 3.7137;
  localparam int GATED_CYCLES = 300;
  localparam int OPEN_CYCLES = 300;
  localparam int SLICES = 4;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_GATE_STATE = 12'h014;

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
  reg m_axis_tready = 1'b1;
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

  // slice ports, the same names in the RTL and the netlists
  wire [SLICES-1:0] slice_clk_en = {dut.u_slice3.clk_en, dut.u_slice2.clk_en, dut.u_slice1.clk_en,
                                    dut.u_slice0.clk_en};
  wire [SLICES-1:0] slice_st_valid = {dut.u_slice3.st_valid, dut.u_slice2.st_valid, dut.u_slice1.st_valid,
                                      dut.u_slice0.st_valid};
  wire [SLICES-1:0] slice_bist_done = {dut.u_slice3.bist_done, dut.u_slice2.bist_done, dut.u_slice1.bist_done,
                                       dut.u_slice0.bist_done};
  wire [4*SLICES-1:0] slice_bist_fail = {dut.u_slice3.bist_fail, dut.u_slice2.bist_fail, dut.u_slice1.bist_fail,
                                         dut.u_slice0.bist_fail};

  // clocks
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(CSR_PHASE_NS);
    forever begin
      #(CSR_PERIOD_NS / 2.0);
      csr_clk = ~csr_clk;
    end
  end

  // X counts, from the edge after each synchronizer has released
  bit core_released = 1'b0;
  bit csr_released = 1'b0;
  int core_edges = 0;
  int csr_edges = 0;
  int core_samples = 0;
  int csr_samples = 0;
  int x_op_ready = 0;
  int x_s_axis_tready = 0;
  int x_m_axis_tvalid = 0;
  int x_m_axis_tlast = 0;
  int x_scan_out = 0;
  int x_slice_outputs = 0;
  int x_csr_ack = 0;
  int x_csr_rdata = 0;
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("[%0.3f ns] FAIL %s", $realtime, message);
  endfunction

  always @(posedge clk) begin
    if (core_released && core_edges >= 2) begin
      core_samples++;
      x_op_ready += $isunknown(op_ready);
      x_s_axis_tready += $isunknown(s_axis_tready);
      x_m_axis_tvalid += $isunknown(m_axis_tvalid);
      x_m_axis_tlast += $isunknown(m_axis_tlast);
      x_scan_out += $isunknown(scan_out);
      x_slice_outputs += $isunknown({slice_st_valid, slice_bist_done, slice_bist_fail});
    end
    if (core_released)
      core_edges++;
  end

  always @(posedge csr_clk) begin
    if (csr_released && csr_edges >= 2) begin
      csr_samples++;
      x_csr_ack += $isunknown(csr_ack);
      x_csr_rdata += csr_ack === 1'b1 && $isunknown(csr_rdata);
    end
    if (csr_released)
      csr_edges++;
  end

  // Register port, four-phase. The requests change on the falling edge, away from the edge at
  // which the netlist's flops switch.
  task automatic csr_access(input bit write, input bit [11:0] addr, input bit [31:0] data,
                            output logic [31:0] rdata);
    int waited = 0;
    @(negedge csr_clk);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = data;
    do begin
      @(negedge csr_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < 100);
    rdata = csr_rdata;
    if (csr_ack !== 1'b1)
      fail($sformatf("no csr_ack for %s of %h", write ? "a write" : "a read", addr));
    csr_req = 1'b0;
    waited = 0;
    do begin
      @(negedge csr_clk);
      waited++;
    end while (csr_ack !== 1'b0 && waited < 100);
  endtask

  task automatic expect_register(input bit [11:0] addr, input bit [31:0] expected, input string name);
    logic [31:0] value;
    csr_access(1'b0, addr, 32'd0, value);
    $display("xprop: %s reads %h", name, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  initial begin : run
    logic [31:0] unused;
    real hold_ns;
    int stopped_at;

    // both resets for 32 clk or 4 csr_clk cycles, whichever is longer, from an all-X start
    hold_ns = 32.0 * PERIOD_NS > 4.0 * CSR_PERIOD_NS ? 32.0 * PERIOD_NS : 4.0 * CSR_PERIOD_NS;
    #(5.3);
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    #(hold_ns);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    core_released = 1'b1;
    csr_released = 1'b1;
    $display("xprop: both resets held %0.2f ns, released at %0.3f ns", hold_ns, $realtime);

    // gating at its reset value: every slice clock must stop once drained
    stopped_at = -1;
    for (int cycle = 0; cycle < GATED_CYCLES; cycle++) begin
      @(posedge clk);
      if (slice_clk_en === '0 && stopped_at < 0)
        stopped_at = cycle;
      if (slice_clk_en !== '0)
        stopped_at = -1;
    end
    if (stopped_at < 0)
      fail($sformatf("slice clk_en %b after %0d cycles with gating on", slice_clk_en, GATED_CYCLES));
    else
      $display("xprop: slice clocks stopped %0d cycles after the release", stopped_at);

    expect_register(ADDR_ID, 32'h5644_5350, "ID");
    expect_register(ADDR_CTRL, 32'h0000_0001, "CTRL");
    expect_register(ADDR_STATUS, 32'h0000_0008, "STATUS");
    expect_register(ADDR_GATE_STATE, 32'h0000_0000, "GATE_STATE");

    // gating off: the slices run again from the state the reset left
    csr_access(1'b1, ADDR_CTRL, 32'd0, unused);
    repeat (OPEN_CYCLES)
      @(posedge clk);
    if (slice_clk_en !== '1)
      fail($sformatf("slice clk_en %b with gating off", slice_clk_en));
    expect_register(ADDR_GATE_STATE, 32'h0000_000F, "GATE_STATE with gating off");

    $display("xprop: %0d clk samples, %0d csr_clk samples", core_samples, csr_samples);
    $display("xprop: X samples: op_ready %0d, s_axis_tready %0d, m_axis_tvalid %0d, m_axis_tlast %0d, scan_out %0d, slice outputs %0d, csr_ack %0d, csr_rdata %0d",
             x_op_ready, x_s_axis_tready, x_m_axis_tvalid, x_m_axis_tlast, x_scan_out, x_slice_outputs,
             x_csr_ack, x_csr_rdata);
    if (x_op_ready + x_s_axis_tready + x_m_axis_tvalid + x_m_axis_tlast + x_scan_out + x_slice_outputs
        + x_csr_ack + x_csr_rdata != 0)
      fail("X on a control output after the reset");
    $display("xprop: %0d X samples, %0d failed", x_op_ready + x_s_axis_tready + x_m_axis_tvalid
             + x_m_axis_tlast + x_scan_out + x_slice_outputs + x_csr_ack + x_csr_rdata, failures);
    if (failures != 0) begin
      $error("four-state reset run failed");
      $display("XPROP FAIL");
    end
    else
      $display("XPROP PASS");
    $finish;
  end

endmodule
