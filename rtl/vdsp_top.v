module vdsp_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         csr_clk,
    input  wire         csr_rst_n,

    input  wire         op_valid,
    input  wire [63:0]  op_data,
    output wire         op_ready,

    input  wire [255:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    input  wire         s_axis_tlast,
    output wire         s_axis_tready,

    output wire [255:0] m_axis_tdata,
    output wire         m_axis_tvalid,
    output wire         m_axis_tlast,
    input  wire         m_axis_tready,

    input  wire         csr_req,
    input  wire         csr_write,
    input  wire [11:0]  csr_addr,
    input  wire [31:0]  csr_wdata,
    output wire         csr_ack,
    output wire [31:0]  csr_rdata,

    input  wire         scan_en,
    input  wire [79:0]  scan_in,
    output wire [79:0]  scan_out
);

    // scan insertion connects the chains later
    assign scan_out = 80'd0;

    // resets
    wire core_rst_n;
    wire csr_rst_sync_n;
    wire csr_core_rst_n;
    wire rst = !core_rst_n;

    reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .sync_rst_n  (core_rst_n)
    );

    reset_sync u_csr_reset (
        .clk         (csr_clk),
        .async_rst_n (csr_rst_n),
        .sync_rst_n  (csr_rst_sync_n)
    );

    reset_sync u_csr_core_reset (
        .clk         (csr_clk),
        .async_rst_n (rst_n),
        .sync_rst_n  (csr_core_rst_n)
    );

    // the port logic leaves reset with the synchronizer, on the edge on which its port
    // opens. the logic behind it takes a copy one edge later to keep the synchronizer's
    // load small, and sees no transfer before then.
    reg rst_late;

    always @(posedge clk)
        rst_late <= rst;

    // operation queue
    wire        head_valid;
    wire [63:0] head_op;
    wire [16:0] head_info;
    wire        second_valid;
    wire [63:0] second_op;
    wire [16:0] second_info;
    wire [3:0]  queued_slices;
    wire        pop;
    wire        queue_empty;

    op_queue u_op_queue (
        .clk           (clk),
        .rst           (rst),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .op_valid      (op_valid),
        .op_data       (op_data),
        .op_ready      (op_ready),
        .head_valid    (head_valid),
        .head_op       (head_op),
        .head_info     (head_info),
        .second_valid  (second_valid),
        .second_op     (second_op),
        .second_info   (second_info),
        .pop           (pop),
        .empty         (queue_empty),
        .queued_slices (queued_slices)
    );

    // dispatcher
    wire        auto_gate;
    wire [3:0]  gate_off;
    wire        in_avail;
    wire        in_pop;
    wire        in_pop_last;
    wire        credit_return;
    wire        bist_request;
    wire        bist_finished;
    wire        bist_accept;
    wire        bist_go;
    wire        bist_running;
    wire        slice_rst_n;
    wire [3:0]  clk_en;
    wire [3:0]  iss_valid;
    wire [3:0]  iss_word;
    wire [4:0]  iss_va;
    wire [4:0]  iss_vb;
    wire [4:0]  iss_vc;
    wire [4:0]  iss_vd;
    wire        iss_db;
    wire [1:0]  iss_dc;
    wire        iss_conj_a;
    wire        iss_conj_b;
    wire        iss_neg;
    wire        iss_zero_c;
    wire [3:0]  iss_fwd;
    wire [3:0]  ld_valid;
    wire [4:0]  ld_vd;
    wire [3:0]  ld_word;
    wire        ld_from_buf;
    wire [3:0]  rd_valid;
    wire [4:0]  rd_vs;
    wire [3:0]  rd_word;
    wire        buf_rd_valid;
    wire        buf_in_valid;
    wire [8:0]  buf_addr;
    wire        egress_valid;
    wire        egress_to_buffer;
    wire        egress_last;
    wire        egress_from_buf;
    wire [8:0]  egress_addr;
    wire        pipes_busy;
    wire        op_started;
    wire        illegal_seen;
    wire [63:0] illegal_op;

    dispatch u_dispatch (
        .clk              (clk),
        .rst              (rst_late),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .head_valid       (head_valid),
        .head_op          (head_op),
        .head_info        (head_info),
        .second_valid     (second_valid),
        .second_op        (second_op),
        .second_info      (second_info),
        .queued_slices    (queued_slices),
        .pop              (pop),
        .auto_gate        (auto_gate),
        .gate_off         (gate_off),
        .in_avail         (in_avail),
        .in_pop           (in_pop),
        .in_pop_last      (in_pop_last),
        .credit_return    (credit_return),
        .bist_request     (bist_request),
        .bist_finished    (bist_finished),
        .bist_accept      (bist_accept),
        .bist_go          (bist_go),
        .bist_running     (bist_running),
        .slice_rst_n      (slice_rst_n),
        .clk_en           (clk_en),
        .iss_valid        (iss_valid),
        .iss_word         (iss_word),
        .iss_va           (iss_va),
        .iss_vb           (iss_vb),
        .iss_vc           (iss_vc),
        .iss_vd           (iss_vd),
        .iss_db           (iss_db),
        .iss_dc           (iss_dc),
        .iss_conj_a       (iss_conj_a),
        .iss_conj_b       (iss_conj_b),
        .iss_neg          (iss_neg),
        .iss_zero_c       (iss_zero_c),
        .iss_fwd          (iss_fwd),
        .ld_valid         (ld_valid),
        .ld_vd            (ld_vd),
        .ld_word          (ld_word),
        .ld_from_buf      (ld_from_buf),
        .rd_valid         (rd_valid),
        .rd_vs            (rd_vs),
        .rd_word          (rd_word),
        .buf_rd_valid     (buf_rd_valid),
        .buf_in_valid     (buf_in_valid),
        .buf_addr         (buf_addr),
        .egress_valid     (egress_valid),
        .egress_to_buffer (egress_to_buffer),
        .egress_last      (egress_last),
        .egress_from_buf  (egress_from_buf),
        .egress_addr      (egress_addr),
        .pipes_busy       (pipes_busy),
        .op_started       (op_started),
        .illegal_seen     (illegal_seen),
        .illegal_op       (illegal_op)
    );

    // streams
    wire [255:0] stream_beat;
    wire         framing;
    wire         out_valid;
    wire [255:0] out_data;
    wire         out_last;

    axis_in u_axis_in (
        .clk           (clk),
        .rst           (rst),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .avail         (in_avail),
        .pop           (in_pop),
        .pop_last      (in_pop_last),
        .beat          (stream_beat),
        .framing       (framing)
    );

    axis_out u_axis_out (
        .clk           (clk),
        .rst           (rst),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .push          (out_valid),
        .push_data     (out_data),
        .push_last     (out_last),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .credit_return (credit_return)
    );

    // transfer network and slices
    wire [255:0] buffer_beat;
    wire         wr_valid;
    wire [8:0]   wr_addr;
    wire [255:0] wr_data;
    wire         bist_slice_start;
    wire [3:0]   bist_slice_done;
    wire [15:0]  bist_slice_fail;

    wire [3:0]   s_rst_n;
    wire [3:0]   s_clk_en;
    wire [3:0]   s_bist_start;
    wire [3:0]   s_iss_valid;
    wire [15:0]  s_iss_word;
    wire [19:0]  s_iss_va;
    wire [19:0]  s_iss_vb;
    wire [19:0]  s_iss_vc;
    wire [19:0]  s_iss_vd;
    wire [3:0]   s_iss_db;
    wire [7:0]   s_iss_dc;
    wire [3:0]   s_iss_conj_a;
    wire [3:0]   s_iss_conj_b;
    wire [3:0]   s_iss_neg;
    wire [3:0]   s_iss_zero_c;
    wire [3:0]   s_iss_fwd;
    wire [3:0]   s_ld_valid;
    wire [19:0]  s_ld_vd;
    wire [15:0]  s_ld_word;
    wire [255:0] s_ld_data;
    wire [3:0]   s_rd_valid;
    wire [19:0]  s_rd_vs;
    wire [15:0]  s_rd_word;
    wire [3:0]   s_st_valid;
    wire [255:0] s_st_data;
    wire [3:0]   s_bist_done;
    wire [15:0]  s_bist_fail;
    wire [47:0]  slice_scan_out;

    xfer_net u_xfer_net (
        .clk              (clk),
        .rst              (rst_late),
        .scan_en          (scan_en),
        .slice_rst_n      (slice_rst_n),
        .clk_en           (clk_en),
        .bist_start       (bist_slice_start),
        .iss_valid        (iss_valid),
        .iss_word         (iss_word),
        .iss_va           (iss_va),
        .iss_vb           (iss_vb),
        .iss_vc           (iss_vc),
        .iss_vd           (iss_vd),
        .iss_db           (iss_db),
        .iss_dc           (iss_dc),
        .iss_conj_a       (iss_conj_a),
        .iss_conj_b       (iss_conj_b),
        .iss_neg          (iss_neg),
        .iss_zero_c       (iss_zero_c),
        .iss_fwd          (iss_fwd),
        .ld_valid         (ld_valid),
        .ld_vd            (ld_vd),
        .ld_word          (ld_word),
        .ld_from_buf      (ld_from_buf),
        .rd_valid         (rd_valid),
        .rd_vs            (rd_vs),
        .rd_word          (rd_word),
        .buf_in_valid     (buf_in_valid),
        .buf_addr         (buf_addr),
        .egress_valid     (egress_valid),
        .egress_to_buffer (egress_to_buffer),
        .egress_last      (egress_last),
        .egress_from_buf  (egress_from_buf),
        .egress_addr      (egress_addr),
        .stream_beat      (stream_beat),
        .buffer_beat      (buffer_beat),
        .out_valid        (out_valid),
        .out_data         (out_data),
        .out_last         (out_last),
        .wr_valid         (wr_valid),
        .wr_addr          (wr_addr),
        .wr_data          (wr_data),
        .bist_done        (bist_slice_done),
        .bist_fail        (bist_slice_fail),
        .s_rst_n          (s_rst_n),
        .s_clk_en         (s_clk_en),
        .s_bist_start     (s_bist_start),
        .s_iss_valid      (s_iss_valid),
        .s_iss_word       (s_iss_word),
        .s_iss_va         (s_iss_va),
        .s_iss_vb         (s_iss_vb),
        .s_iss_vc         (s_iss_vc),
        .s_iss_vd         (s_iss_vd),
        .s_iss_db         (s_iss_db),
        .s_iss_dc         (s_iss_dc),
        .s_iss_conj_a     (s_iss_conj_a),
        .s_iss_conj_b     (s_iss_conj_b),
        .s_iss_neg        (s_iss_neg),
        .s_iss_zero_c     (s_iss_zero_c),
        .s_iss_fwd        (s_iss_fwd),
        .s_ld_valid       (s_ld_valid),
        .s_ld_vd          (s_ld_vd),
        .s_ld_word        (s_ld_word),
        .s_ld_data        (s_ld_data),
        .s_rd_valid       (s_rd_valid),
        .s_rd_vs          (s_rd_vs),
        .s_rd_word        (s_rd_word),
        .s_st_valid       (s_st_valid),
        .s_st_data        (s_st_data),
        .s_bist_done      (s_bist_done),
        .s_bist_fail      (s_bist_fail)
    );

    vdsp_slice u_slice0 (
        .clk        (clk),
        .rst_n      (s_rst_n[0]),
        .clk_en     (s_clk_en[0]),
        .iss_valid  (s_iss_valid[0]),
        .iss_word   (s_iss_word[3:0]),
        .iss_va     (s_iss_va[4:0]),
        .iss_vb     (s_iss_vb[4:0]),
        .iss_vc     (s_iss_vc[4:0]),
        .iss_vd     (s_iss_vd[4:0]),
        .iss_db     (s_iss_db[0]),
        .iss_dc     (s_iss_dc[1:0]),
        .iss_conj_a (s_iss_conj_a[0]),
        .iss_conj_b (s_iss_conj_b[0]),
        .iss_neg    (s_iss_neg[0]),
        .iss_zero_c (s_iss_zero_c[0]),
        .iss_fwd    (s_iss_fwd[0]),
        .ld_valid   (s_ld_valid[0]),
        .ld_vd      (s_ld_vd[4:0]),
        .ld_word    (s_ld_word[3:0]),
        .ld_data    (s_ld_data[63:0]),
        .rd_valid   (s_rd_valid[0]),
        .rd_vs      (s_rd_vs[4:0]),
        .rd_word    (s_rd_word[3:0]),
        .st_valid   (s_st_valid[0]),
        .st_data    (s_st_data[63:0]),
        .bist_start (s_bist_start[0]),
        .bist_done  (s_bist_done[0]),
        .bist_fail  (s_bist_fail[3:0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[43:32]),
        .scan_out   (slice_scan_out[11:0])
    );

    vdsp_slice u_slice1 (
        .clk        (clk),
        .rst_n      (s_rst_n[1]),
        .clk_en     (s_clk_en[1]),
        .iss_valid  (s_iss_valid[1]),
        .iss_word   (s_iss_word[7:4]),
        .iss_va     (s_iss_va[9:5]),
        .iss_vb     (s_iss_vb[9:5]),
        .iss_vc     (s_iss_vc[9:5]),
        .iss_vd     (s_iss_vd[9:5]),
        .iss_db     (s_iss_db[1]),
        .iss_dc     (s_iss_dc[3:2]),
        .iss_conj_a (s_iss_conj_a[1]),
        .iss_conj_b (s_iss_conj_b[1]),
        .iss_neg    (s_iss_neg[1]),
        .iss_zero_c (s_iss_zero_c[1]),
        .iss_fwd    (s_iss_fwd[1]),
        .ld_valid   (s_ld_valid[1]),
        .ld_vd      (s_ld_vd[9:5]),
        .ld_word    (s_ld_word[7:4]),
        .ld_data    (s_ld_data[127:64]),
        .rd_valid   (s_rd_valid[1]),
        .rd_vs      (s_rd_vs[9:5]),
        .rd_word    (s_rd_word[7:4]),
        .st_valid   (s_st_valid[1]),
        .st_data    (s_st_data[127:64]),
        .bist_start (s_bist_start[1]),
        .bist_done  (s_bist_done[1]),
        .bist_fail  (s_bist_fail[7:4]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[55:44]),
        .scan_out   (slice_scan_out[23:12])
    );

    vdsp_slice u_slice2 (
        .clk        (clk),
        .rst_n      (s_rst_n[2]),
        .clk_en     (s_clk_en[2]),
        .iss_valid  (s_iss_valid[2]),
        .iss_word   (s_iss_word[11:8]),
        .iss_va     (s_iss_va[14:10]),
        .iss_vb     (s_iss_vb[14:10]),
        .iss_vc     (s_iss_vc[14:10]),
        .iss_vd     (s_iss_vd[14:10]),
        .iss_db     (s_iss_db[2]),
        .iss_dc     (s_iss_dc[5:4]),
        .iss_conj_a (s_iss_conj_a[2]),
        .iss_conj_b (s_iss_conj_b[2]),
        .iss_neg    (s_iss_neg[2]),
        .iss_zero_c (s_iss_zero_c[2]),
        .iss_fwd    (s_iss_fwd[2]),
        .ld_valid   (s_ld_valid[2]),
        .ld_vd      (s_ld_vd[14:10]),
        .ld_word    (s_ld_word[11:8]),
        .ld_data    (s_ld_data[191:128]),
        .rd_valid   (s_rd_valid[2]),
        .rd_vs      (s_rd_vs[14:10]),
        .rd_word    (s_rd_word[11:8]),
        .st_valid   (s_st_valid[2]),
        .st_data    (s_st_data[191:128]),
        .bist_start (s_bist_start[2]),
        .bist_done  (s_bist_done[2]),
        .bist_fail  (s_bist_fail[11:8]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[67:56]),
        .scan_out   (slice_scan_out[35:24])
    );

    vdsp_slice u_slice3 (
        .clk        (clk),
        .rst_n      (s_rst_n[3]),
        .clk_en     (s_clk_en[3]),
        .iss_valid  (s_iss_valid[3]),
        .iss_word   (s_iss_word[15:12]),
        .iss_va     (s_iss_va[19:15]),
        .iss_vb     (s_iss_vb[19:15]),
        .iss_vc     (s_iss_vc[19:15]),
        .iss_vd     (s_iss_vd[19:15]),
        .iss_db     (s_iss_db[3]),
        .iss_dc     (s_iss_dc[7:6]),
        .iss_conj_a (s_iss_conj_a[3]),
        .iss_conj_b (s_iss_conj_b[3]),
        .iss_neg    (s_iss_neg[3]),
        .iss_zero_c (s_iss_zero_c[3]),
        .iss_fwd    (s_iss_fwd[3]),
        .ld_valid   (s_ld_valid[3]),
        .ld_vd      (s_ld_vd[19:15]),
        .ld_word    (s_ld_word[15:12]),
        .ld_data    (s_ld_data[255:192]),
        .rd_valid   (s_rd_valid[3]),
        .rd_vs      (s_rd_vs[19:15]),
        .rd_word    (s_rd_word[15:12]),
        .st_valid   (s_st_valid[3]),
        .st_data    (s_st_data[255:192]),
        .bist_start (s_bist_start[3]),
        .bist_done  (s_bist_done[3]),
        .bist_fail  (s_bist_fail[15:12]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[79:68]),
        .scan_out   (slice_scan_out[47:36])
    );

    // vector buffer
    wire       buffer_bist_mode;
    wire       buffer_bist_ce;
    wire       buffer_bist_we;
    wire [7:0] buffer_bist_addr;
    wire       buffer_bist_bit;
    wire       buffer_bist_check;
    wire       buffer_bist_expect;
    wire [3:0] buffer_bist_mismatch;

    vbuf u_vbuf (
        .clk           (clk),
        .rst           (rst_late),
        .scan_en       (scan_en),
        .rd_valid      (buf_rd_valid),
        .rd_addr       (buf_addr),
        .rd_beat       (buffer_beat),
        .wr_valid      (wr_valid),
        .wr_addr       (wr_addr),
        .wr_data       (wr_data),
        .bist_mode     (buffer_bist_mode),
        .bist_ce       (buffer_bist_ce),
        .bist_we       (buffer_bist_we),
        .bist_addr     (buffer_bist_addr),
        .bist_bit      (buffer_bist_bit),
        .bist_check    (buffer_bist_check),
        .bist_expect   (buffer_bist_expect),
        .bist_mismatch (buffer_bist_mismatch)
    );

    // memory bist
    wire        bist_done;
    wire [15:0] bank_fail;
    wire [3:0]  buffer_fail;
    wire [3:0]  slice_timeout;

    top_bist u_top_bist (
        .clk           (clk),
        .rst           (rst_late),
        .scan_en       (scan_en),
        .clear         (bist_accept),
        .go            (bist_go),
        .finished      (bist_finished),
        .done          (bist_done),
        .bank_fail     (bank_fail),
        .buffer_fail   (buffer_fail),
        .slice_timeout (slice_timeout),
        .slice_start   (bist_slice_start),
        .slice_done    (bist_slice_done),
        .slice_fail    (bist_slice_fail),
        .mode          (buffer_bist_mode),
        .ce            (buffer_bist_ce),
        .we            (buffer_bist_we),
        .addr          (buffer_bist_addr),
        .data_bit      (buffer_bist_bit),
        .check         (buffer_bist_check),
        .expected      (buffer_bist_expect),
        .mismatch      (buffer_bist_mismatch)
    );

    // register port
    csr_regs u_csr_regs (
        .clk            (clk),
        .rst            (rst_late),
        .scan_en        (scan_en),
        .csr_clk        (csr_clk),
        .csr_rst_n      (csr_rst_sync_n),
        .csr_core_rst_n (csr_core_rst_n),
        .csr_req        (csr_req),
        .csr_write      (csr_write),
        .csr_addr       (csr_addr),
        .csr_wdata      (csr_wdata),
        .csr_ack        (csr_ack),
        .csr_rdata      (csr_rdata),
        .auto_gate      (auto_gate),
        .gate_off       (gate_off),
        .bist_request   (bist_request),
        .queue_empty    (queue_empty),
        .pipes_busy     (pipes_busy),
        .gate_state     (clk_en),
        .op_started     (op_started),
        .illegal_seen   (illegal_seen),
        .illegal_op     (illegal_op),
        .framing        (framing),
        .bist_running   (bist_running),
        .bist_done      (bist_done),
        .bank_fail      (bank_fail),
        .buffer_fail    (buffer_fail),
        .slice_timeout  (slice_timeout)
    );

endmodule
