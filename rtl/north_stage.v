module north_stage (
    input  wire        clk,
    input  wire        scan_en,

    input  wire        rst_n_in,
    input  wire        clk_en_in,
    input  wire        bist_start_in,

    input  wire        iss_valid_in,
    input  wire [3:0]  iss_word_in,
    input  wire [4:0]  iss_va_in,
    input  wire [4:0]  iss_vb_in,
    input  wire [4:0]  iss_vc_in,
    input  wire [4:0]  iss_vd_in,
    input  wire        iss_db_in,
    input  wire [1:0]  iss_dc_in,
    input  wire        iss_conj_a_in,
    input  wire        iss_conj_b_in,
    input  wire        iss_neg_in,
    input  wire        iss_zero_c_in,
    input  wire        iss_fwd_in,

    input  wire        ld_valid_in,
    input  wire [4:0]  ld_vd_in,
    input  wire [3:0]  ld_word_in,
    input  wire        ld_from_buf_in,
    input  wire [63:0] stream_word,
    input  wire [63:0] buffer_word,

    input  wire        rd_valid_in,
    input  wire [4:0]  rd_vs_in,
    input  wire [3:0]  rd_word_in,

    output reg         rst_n,
    output reg         clk_en,
    output reg         bist_start,
    output reg         iss_valid,
    output reg  [3:0]  iss_word,
    output reg  [4:0]  iss_va,
    output reg  [4:0]  iss_vb,
    output reg  [4:0]  iss_vc,
    output reg  [4:0]  iss_vd,
    output reg         iss_db,
    output reg  [1:0]  iss_dc,
    output reg         iss_conj_a,
    output reg         iss_conj_b,
    output reg         iss_neg,
    output reg         iss_zero_c,
    output reg         iss_fwd,
    output reg         ld_valid,
    output reg  [4:0]  ld_vd,
    output reg  [3:0]  ld_word,
    output reg  [63:0] ld_data,
    output reg         rd_valid,
    output reg  [4:0]  rd_vs,
    output reg  [3:0]  rd_word,

    input  wire        st_valid_in,
    input  wire [63:0] st_data_in,
    input  wire        bist_done_in,
    input  wire [3:0]  bist_fail_in,

    output reg         st_valid,
    output reg  [63:0] st_data,
    output reg         bist_done,
    output reg  [3:0]  bist_fail
);

    // control and valids, every cycle
    always @(posedge clk) begin
        rst_n <= rst_n_in;
        clk_en <= clk_en_in;
        bist_start <= bist_start_in;
        iss_valid <= iss_valid_in;
        ld_valid <= ld_valid_in;
        rd_valid <= rd_valid_in;
        st_valid <= st_valid_in;
        bist_done <= bist_done_in;
        bist_fail <= bist_fail_in;
    end

    // fma word
    wire iss_clk;

    clock_gate u_iss_gate (
        .clk         (clk),
        .enable      (iss_valid_in),
        .test_enable (scan_en),
        .gated_clk   (iss_clk)
    );

    always @(posedge iss_clk) begin
        iss_word <= iss_word_in;
        iss_va <= iss_va_in;
        iss_vb <= iss_vb_in;
        iss_vc <= iss_vc_in;
        iss_vd <= iss_vd_in;
        iss_db <= iss_db_in;
        iss_dc <= iss_dc_in;
        iss_conj_a <= iss_conj_a_in;
        iss_conj_b <= iss_conj_b_in;
        iss_neg <= iss_neg_in;
        iss_zero_c <= iss_zero_c_in;
        iss_fwd <= iss_fwd_in;
    end

    // load word and its data
    wire ld_clk;

    clock_gate u_ld_gate (
        .clk         (clk),
        .enable      (ld_valid_in),
        .test_enable (scan_en),
        .gated_clk   (ld_clk)
    );

    always @(posedge ld_clk) begin
        ld_vd <= ld_vd_in;
        ld_word <= ld_word_in;
        ld_data <= ld_from_buf_in ? buffer_word : stream_word;
    end

    // store read request
    wire rd_clk;

    clock_gate u_rd_gate (
        .clk         (clk),
        .enable      (rd_valid_in),
        .test_enable (scan_en),
        .gated_clk   (rd_clk)
    );

    always @(posedge rd_clk) begin
        rd_vs <= rd_vs_in;
        rd_word <= rd_word_in;
    end

    // store data back from the slice
    wire st_clk;

    clock_gate u_st_gate (
        .clk         (clk),
        .enable      (st_valid_in),
        .test_enable (scan_en),
        .gated_clk   (st_clk)
    );

    always @(posedge st_clk)
        st_data <= st_data_in;

endmodule
