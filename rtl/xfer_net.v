module xfer_net (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         slice_rst_n,
    input  wire [3:0]   clk_en,
    input  wire         bist_start,

    input  wire [3:0]   iss_valid,
    input  wire [3:0]   iss_word,
    input  wire [4:0]   iss_va,
    input  wire [4:0]   iss_vb,
    input  wire [4:0]   iss_vc,
    input  wire [4:0]   iss_vd,
    input  wire         iss_db,
    input  wire [1:0]   iss_dc,
    input  wire         iss_conj_a,
    input  wire         iss_conj_b,
    input  wire         iss_neg,
    input  wire         iss_zero_c,
    input  wire [3:0]   iss_fwd,

    input  wire [3:0]   ld_valid,
    input  wire [4:0]   ld_vd,
    input  wire [3:0]   ld_word,
    input  wire         ld_from_buf,

    input  wire [3:0]   rd_valid,
    input  wire [4:0]   rd_vs,
    input  wire [3:0]   rd_word,

    input  wire         buf_in_valid,
    input  wire [8:0]   buf_addr,

    input  wire         egress_valid,
    input  wire         egress_to_buffer,
    input  wire         egress_last,
    input  wire         egress_from_buf,
    input  wire [8:0]   egress_addr,

    input  wire [255:0] stream_beat,
    input  wire [255:0] buffer_beat,

    output wire         out_valid,
    output wire [255:0] out_data,
    output wire         out_last,

    output wire         wr_valid,
    output wire [8:0]   wr_addr,
    output wire [255:0] wr_data,

    output wire [3:0]   bist_done,
    output wire [15:0]  bist_fail,

    output wire [3:0]   s_rst_n,
    output wire [3:0]   s_clk_en,
    output wire [3:0]   s_bist_start,
    output wire [3:0]   s_iss_valid,
    output wire [15:0]  s_iss_word,
    output wire [19:0]  s_iss_va,
    output wire [19:0]  s_iss_vb,
    output wire [19:0]  s_iss_vc,
    output wire [19:0]  s_iss_vd,
    output wire [3:0]   s_iss_db,
    output wire [7:0]   s_iss_dc,
    output wire [3:0]   s_iss_conj_a,
    output wire [3:0]   s_iss_conj_b,
    output wire [3:0]   s_iss_neg,
    output wire [3:0]   s_iss_zero_c,
    output wire [3:0]   s_iss_fwd,
    output wire [3:0]   s_ld_valid,
    output wire [19:0]  s_ld_vd,
    output wire [15:0]  s_ld_word,
    output wire [255:0] s_ld_data,
    output wire [3:0]   s_rd_valid,
    output wire [19:0]  s_rd_vs,
    output wire [15:0]  s_rd_word,
    input  wire [3:0]   s_st_valid,
    input  wire [255:0] s_st_data,
    input  wire [3:0]   s_bist_done,
    input  wire [15:0]  s_bist_fail
);

    wire [3:0]   st_valid;
    wire [255:0] st_data;

    // one stage north of each slice
    north_stage u_north0 (
        .clk            (clk),
        .scan_en        (scan_en),
        .rst_n_in       (slice_rst_n),
        .clk_en_in      (clk_en[0]),
        .bist_start_in  (bist_start),
        .iss_valid_in   (iss_valid[0]),
        .iss_word_in    (iss_word),
        .iss_va_in      (iss_va),
        .iss_vb_in      (iss_vb),
        .iss_vc_in      (iss_vc),
        .iss_vd_in      (iss_vd),
        .iss_db_in      (iss_db),
        .iss_dc_in      (iss_dc),
        .iss_conj_a_in  (iss_conj_a),
        .iss_conj_b_in  (iss_conj_b),
        .iss_neg_in     (iss_neg),
        .iss_zero_c_in  (iss_zero_c),
        .iss_fwd_in     (iss_fwd[0]),
        .ld_valid_in    (ld_valid[0]),
        .ld_vd_in       (ld_vd),
        .ld_word_in     (ld_word),
        .ld_from_buf_in (ld_from_buf),
        .stream_word    (stream_beat[63:0]),
        .buffer_word    (buffer_beat[63:0]),
        .rd_valid_in    (rd_valid[0]),
        .rd_vs_in       (rd_vs),
        .rd_word_in     (rd_word),
        .rst_n          (s_rst_n[0]),
        .clk_en         (s_clk_en[0]),
        .bist_start     (s_bist_start[0]),
        .iss_valid      (s_iss_valid[0]),
        .iss_word       (s_iss_word[3:0]),
        .iss_va         (s_iss_va[4:0]),
        .iss_vb         (s_iss_vb[4:0]),
        .iss_vc         (s_iss_vc[4:0]),
        .iss_vd         (s_iss_vd[4:0]),
        .iss_db         (s_iss_db[0]),
        .iss_dc         (s_iss_dc[1:0]),
        .iss_conj_a     (s_iss_conj_a[0]),
        .iss_conj_b     (s_iss_conj_b[0]),
        .iss_neg        (s_iss_neg[0]),
        .iss_zero_c     (s_iss_zero_c[0]),
        .iss_fwd        (s_iss_fwd[0]),
        .ld_valid       (s_ld_valid[0]),
        .ld_vd          (s_ld_vd[4:0]),
        .ld_word        (s_ld_word[3:0]),
        .ld_data        (s_ld_data[63:0]),
        .rd_valid       (s_rd_valid[0]),
        .rd_vs          (s_rd_vs[4:0]),
        .rd_word        (s_rd_word[3:0]),
        .st_valid_in    (s_st_valid[0]),
        .st_data_in     (s_st_data[63:0]),
        .bist_done_in   (s_bist_done[0]),
        .bist_fail_in   (s_bist_fail[3:0]),
        .st_valid       (st_valid[0]),
        .st_data        (st_data[63:0]),
        .bist_done      (bist_done[0]),
        .bist_fail      (bist_fail[3:0])
    );

    north_stage u_north1 (
        .clk            (clk),
        .scan_en        (scan_en),
        .rst_n_in       (slice_rst_n),
        .clk_en_in      (clk_en[1]),
        .bist_start_in  (bist_start),
        .iss_valid_in   (iss_valid[1]),
        .iss_word_in    (iss_word),
        .iss_va_in      (iss_va),
        .iss_vb_in      (iss_vb),
        .iss_vc_in      (iss_vc),
        .iss_vd_in      (iss_vd),
        .iss_db_in      (iss_db),
        .iss_dc_in      (iss_dc),
        .iss_conj_a_in  (iss_conj_a),
        .iss_conj_b_in  (iss_conj_b),
        .iss_neg_in     (iss_neg),
        .iss_zero_c_in  (iss_zero_c),
        .iss_fwd_in     (iss_fwd[1]),
        .ld_valid_in    (ld_valid[1]),
        .ld_vd_in       (ld_vd),
        .ld_word_in     (ld_word),
        .ld_from_buf_in (ld_from_buf),
        .stream_word    (stream_beat[127:64]),
        .buffer_word    (buffer_beat[127:64]),
        .rd_valid_in    (rd_valid[1]),
        .rd_vs_in       (rd_vs),
        .rd_word_in     (rd_word),
        .rst_n          (s_rst_n[1]),
        .clk_en         (s_clk_en[1]),
        .bist_start     (s_bist_start[1]),
        .iss_valid      (s_iss_valid[1]),
        .iss_word       (s_iss_word[7:4]),
        .iss_va         (s_iss_va[9:5]),
        .iss_vb         (s_iss_vb[9:5]),
        .iss_vc         (s_iss_vc[9:5]),
        .iss_vd         (s_iss_vd[9:5]),
        .iss_db         (s_iss_db[1]),
        .iss_dc         (s_iss_dc[3:2]),
        .iss_conj_a     (s_iss_conj_a[1]),
        .iss_conj_b     (s_iss_conj_b[1]),
        .iss_neg        (s_iss_neg[1]),
        .iss_zero_c     (s_iss_zero_c[1]),
        .iss_fwd        (s_iss_fwd[1]),
        .ld_valid       (s_ld_valid[1]),
        .ld_vd          (s_ld_vd[9:5]),
        .ld_word        (s_ld_word[7:4]),
        .ld_data        (s_ld_data[127:64]),
        .rd_valid       (s_rd_valid[1]),
        .rd_vs          (s_rd_vs[9:5]),
        .rd_word        (s_rd_word[7:4]),
        .st_valid_in    (s_st_valid[1]),
        .st_data_in     (s_st_data[127:64]),
        .bist_done_in   (s_bist_done[1]),
        .bist_fail_in   (s_bist_fail[7:4]),
        .st_valid       (st_valid[1]),
        .st_data        (st_data[127:64]),
        .bist_done      (bist_done[1]),
        .bist_fail      (bist_fail[7:4])
    );

    north_stage u_north2 (
        .clk            (clk),
        .scan_en        (scan_en),
        .rst_n_in       (slice_rst_n),
        .clk_en_in      (clk_en[2]),
        .bist_start_in  (bist_start),
        .iss_valid_in   (iss_valid[2]),
        .iss_word_in    (iss_word),
        .iss_va_in      (iss_va),
        .iss_vb_in      (iss_vb),
        .iss_vc_in      (iss_vc),
        .iss_vd_in      (iss_vd),
        .iss_db_in      (iss_db),
        .iss_dc_in      (iss_dc),
        .iss_conj_a_in  (iss_conj_a),
        .iss_conj_b_in  (iss_conj_b),
        .iss_neg_in     (iss_neg),
        .iss_zero_c_in  (iss_zero_c),
        .iss_fwd_in     (iss_fwd[2]),
        .ld_valid_in    (ld_valid[2]),
        .ld_vd_in       (ld_vd),
        .ld_word_in     (ld_word),
        .ld_from_buf_in (ld_from_buf),
        .stream_word    (stream_beat[191:128]),
        .buffer_word    (buffer_beat[191:128]),
        .rd_valid_in    (rd_valid[2]),
        .rd_vs_in       (rd_vs),
        .rd_word_in     (rd_word),
        .rst_n          (s_rst_n[2]),
        .clk_en         (s_clk_en[2]),
        .bist_start     (s_bist_start[2]),
        .iss_valid      (s_iss_valid[2]),
        .iss_word       (s_iss_word[11:8]),
        .iss_va         (s_iss_va[14:10]),
        .iss_vb         (s_iss_vb[14:10]),
        .iss_vc         (s_iss_vc[14:10]),
        .iss_vd         (s_iss_vd[14:10]),
        .iss_db         (s_iss_db[2]),
        .iss_dc         (s_iss_dc[5:4]),
        .iss_conj_a     (s_iss_conj_a[2]),
        .iss_conj_b     (s_iss_conj_b[2]),
        .iss_neg        (s_iss_neg[2]),
        .iss_zero_c     (s_iss_zero_c[2]),
        .iss_fwd        (s_iss_fwd[2]),
        .ld_valid       (s_ld_valid[2]),
        .ld_vd          (s_ld_vd[14:10]),
        .ld_word        (s_ld_word[11:8]),
        .ld_data        (s_ld_data[191:128]),
        .rd_valid       (s_rd_valid[2]),
        .rd_vs          (s_rd_vs[14:10]),
        .rd_word        (s_rd_word[11:8]),
        .st_valid_in    (s_st_valid[2]),
        .st_data_in     (s_st_data[191:128]),
        .bist_done_in   (s_bist_done[2]),
        .bist_fail_in   (s_bist_fail[11:8]),
        .st_valid       (st_valid[2]),
        .st_data        (st_data[191:128]),
        .bist_done      (bist_done[2]),
        .bist_fail      (bist_fail[11:8])
    );

    north_stage u_north3 (
        .clk            (clk),
        .scan_en        (scan_en),
        .rst_n_in       (slice_rst_n),
        .clk_en_in      (clk_en[3]),
        .bist_start_in  (bist_start),
        .iss_valid_in   (iss_valid[3]),
        .iss_word_in    (iss_word),
        .iss_va_in      (iss_va),
        .iss_vb_in      (iss_vb),
        .iss_vc_in      (iss_vc),
        .iss_vd_in      (iss_vd),
        .iss_db_in      (iss_db),
        .iss_dc_in      (iss_dc),
        .iss_conj_a_in  (iss_conj_a),
        .iss_conj_b_in  (iss_conj_b),
        .iss_neg_in     (iss_neg),
        .iss_zero_c_in  (iss_zero_c),
        .iss_fwd_in     (iss_fwd[3]),
        .ld_valid_in    (ld_valid[3]),
        .ld_vd_in       (ld_vd),
        .ld_word_in     (ld_word),
        .ld_from_buf_in (ld_from_buf),
        .stream_word    (stream_beat[255:192]),
        .buffer_word    (buffer_beat[255:192]),
        .rd_valid_in    (rd_valid[3]),
        .rd_vs_in       (rd_vs),
        .rd_word_in     (rd_word),
        .rst_n          (s_rst_n[3]),
        .clk_en         (s_clk_en[3]),
        .bist_start     (s_bist_start[3]),
        .iss_valid      (s_iss_valid[3]),
        .iss_word       (s_iss_word[15:12]),
        .iss_va         (s_iss_va[19:15]),
        .iss_vb         (s_iss_vb[19:15]),
        .iss_vc         (s_iss_vc[19:15]),
        .iss_vd         (s_iss_vd[19:15]),
        .iss_db         (s_iss_db[3]),
        .iss_dc         (s_iss_dc[7:6]),
        .iss_conj_a     (s_iss_conj_a[3]),
        .iss_conj_b     (s_iss_conj_b[3]),
        .iss_neg        (s_iss_neg[3]),
        .iss_zero_c     (s_iss_zero_c[3]),
        .iss_fwd        (s_iss_fwd[3]),
        .ld_valid       (s_ld_valid[3]),
        .ld_vd          (s_ld_vd[19:15]),
        .ld_word        (s_ld_word[15:12]),
        .ld_data        (s_ld_data[255:192]),
        .rd_valid       (s_rd_valid[3]),
        .rd_vs          (s_rd_vs[19:15]),
        .rd_word        (s_rd_word[15:12]),
        .st_valid_in    (s_st_valid[3]),
        .st_data_in     (s_st_data[255:192]),
        .bist_done_in   (s_bist_done[3]),
        .bist_fail_in   (s_bist_fail[15:12]),
        .st_valid       (st_valid[3]),
        .st_data        (st_data[255:192]),
        .bist_done      (bist_done[3]),
        .bist_fail      (bist_fail[15:12])
    );

    // egress merge register
    reg         merge_valid;
    reg         merge_to_buffer;
    reg         merge_last;
    reg [8:0]   merge_addr;
    reg [255:0] merge_data;

    wire [255:0] store_beat;

    // words of slices outside the mask read as zero
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : word
            assign store_beat[64*s +: 64] = st_valid[s] ? st_data[64*s +: 64] : 64'd0;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            merge_valid <= 1'b0;
        else
            merge_valid <= egress_valid;
    end

    wire merge_clk;

    clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (egress_valid),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    always @(posedge merge_clk) begin
        merge_to_buffer <= egress_to_buffer;
        merge_last <= egress_last;
        merge_addr <= egress_addr;
        merge_data <= egress_from_buf ? buffer_beat : store_beat;
    end

    // egress fifo or buffer write
    assign out_valid = merge_valid && !merge_to_buffer;
    assign out_data = merge_data;
    assign out_last = merge_last;

    assign wr_valid = buf_in_valid || (merge_valid && merge_to_buffer);
    assign wr_addr = buf_in_valid ? buf_addr : merge_addr;
    assign wr_data = buf_in_valid ? stream_beat : merge_data;

endmodule
