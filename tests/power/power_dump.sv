module power_dump;

  timeunit 1ns;
  timeprecision 1fs;

  // The netlist's flops switch in the time step of the bench's clock edge, where the bench could
  // read their new values. So the clocks reach the design 100 ps and its other inputs 200 ps after
  // the bench drives them, as an insertion delay would.
  localparam real CLOCK_DELAY_NS = 0.1;
  localparam real INPUT_DELAY_NS = 0.2;

  vdsp_tb vdsp_tb ();

  wire clk;
  wire csr_clk;
  wire rst_n;
  wire csr_rst_n;
  wire op_valid;
  wire [63:0] op_data;
  wire [255:0] s_axis_tdata;
  wire s_axis_tvalid;
  wire s_axis_tlast;
  wire m_axis_tready;
  wire csr_req;
  wire csr_write;
  wire [11:0] csr_addr;
  wire [31:0] csr_wdata;
  wire scan_en;
  wire [79:0] scan_in;

  assign #(CLOCK_DELAY_NS) clk = vdsp_tb.clk;
  assign #(CLOCK_DELAY_NS) csr_clk = vdsp_tb.csr_clk;
  assign #(INPUT_DELAY_NS) rst_n = vdsp_tb.rst_n;
  assign #(INPUT_DELAY_NS) csr_rst_n = vdsp_tb.csr_rst_n;
  assign #(INPUT_DELAY_NS) op_valid = vdsp_tb.op_valid;
  assign #(INPUT_DELAY_NS) op_data = vdsp_tb.op_data;
  assign #(INPUT_DELAY_NS) s_axis_tdata = vdsp_tb.s_axis_tdata;
  assign #(INPUT_DELAY_NS) s_axis_tvalid = vdsp_tb.s_axis_tvalid;
  assign #(INPUT_DELAY_NS) s_axis_tlast = vdsp_tb.s_axis_tlast;
  assign #(INPUT_DELAY_NS) m_axis_tready = vdsp_tb.m_axis_tready;
  assign #(INPUT_DELAY_NS) csr_req = vdsp_tb.csr_req;
  assign #(INPUT_DELAY_NS) csr_write = vdsp_tb.csr_write;
  assign #(INPUT_DELAY_NS) csr_addr = vdsp_tb.csr_addr;
  assign #(INPUT_DELAY_NS) csr_wdata = vdsp_tb.csr_wdata;
  assign #(INPUT_DELAY_NS) scan_en = vdsp_tb.scan_en;
  assign #(INPUT_DELAY_NS) scan_in = vdsp_tb.scan_in;

  initial begin : late_inputs
    force vdsp_tb.dut.clk = clk;
    force vdsp_tb.dut.csr_clk = csr_clk;
    force vdsp_tb.dut.rst_n = rst_n;
    force vdsp_tb.dut.csr_rst_n = csr_rst_n;
    force vdsp_tb.dut.op_valid = op_valid;
    force vdsp_tb.dut.op_data = op_data;
    force vdsp_tb.dut.s_axis_tdata = s_axis_tdata;
    force vdsp_tb.dut.s_axis_tvalid = s_axis_tvalid;
    force vdsp_tb.dut.s_axis_tlast = s_axis_tlast;
    force vdsp_tb.dut.m_axis_tready = m_axis_tready;
    force vdsp_tb.dut.csr_req = csr_req;
    force vdsp_tb.dut.csr_write = csr_write;
    force vdsp_tb.dut.csr_addr = csr_addr;
    force vdsp_tb.dut.csr_wdata = csr_wdata;
    force vdsp_tb.dut.scan_en = scan_en;
    force vdsp_tb.dut.scan_in = scan_in;
  end

  // progress marks, compared between the run that finds the window and the run that dumps it
  initial begin : marks
    forever begin
      #(100.0);
      $display("MARK %0.0f %0d %0d %0d", $realtime, vdsp_tb.cycle, vdsp_tb.accepted, vdsp_tb.egress_count);
    end
  end

  // Without a window the case runs to its end. With one, the run stops at the window's end,
  // because a later $dumpoff would write every signal as X.
  initial begin : dump
    string file;
    real start_ns;
    real end_ns;
    if ($value$plusargs("dump_file=%s", file)) begin
      if (!$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns)
          || end_ns <= start_ns) begin
        $error("dump_start_ns and dump_end_ns must give a window");
        $finish;
      end
      #(start_ns);
      $dumpfile(file);
      $dumpvars(0, vdsp_tb.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("DUMP %s %0.3f %0.3f", file, start_ns, end_ns);
      $finish;
    end
  end

endmodule
