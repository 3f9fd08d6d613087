module slice_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        iss_valid,
    input  wire [3:0]  iss_word,
    input  wire [4:0]  iss_va,
    input  wire [4:0]  iss_vb,
    input  wire [4:0]  iss_vc,
    input  wire [4:0]  iss_vd,
    input  wire        iss_db,
    input  wire [1:0]  iss_dc,
    input  wire        iss_conj_a,
    input  wire        iss_conj_b,
    input  wire        iss_neg,
    input  wire        iss_zero_c,
    input  wire        iss_fwd,
    input  wire        ld_valid,
    input  wire [4:0]  ld_vd,
    input  wire [3:0]  ld_word,
    input  wire [63:0] ld_data,
    input  wire        rd_valid,
    input  wire [4:0]  rd_vs,
    input  wire [3:0]  rd_word,
    input  wire        bist_start,

    output wire [27:0] read_bank,
    output wire [48:0] read_row,

    output reg         s1_valid,
    output reg  [3:0]  s1_bank_a,
    output reg  [3:0]  s1_bank_b_now,
    output reg  [3:0]  s1_bank_b_late,
    output reg         s1_conj_a,
    output reg         s1_conj_b,
    output wire        c_early_load,
    output reg  [3:0]  s1_bank_c,
    output wire        c_hold_load,
    output reg         s2_c_dc0,
    output reg  [3:0]  s2_bank_c,
    output reg         s3_valid,
    output reg         s3_zero_c,
    output reg         s3_fwd,
    output reg         s3_c_dc2,
    output reg  [3:0]  s3_bank_c,
    output reg         s2_valid,
    output reg         s2_neg,

    output reg         store_valid,
    output reg  [3:0]  store_bank,

    output wire        s8_valid,
    output reg  [6:0]  s8_row_d,
    output reg  [3:0]  s8_bank_d,
    output reg         ld_valid_q,
    output reg  [6:0]  ld_row_q,
    output reg  [3:0]  ld_bank_q,
    output reg  [63:0] ld_data_q,

    output reg         bist_start_q
);

    function [3:0] bank_of;
        input [1:0] register_low;
        input [1:0] word_low;
        reg   [1:0] index;
        begin
            index = register_low + word_low;
            bank_of = 4'b0001 << index;
        end
    endfunction

    // port registers
    reg       iss_valid_q;
    reg [6:0] row_a;
    reg [6:0] row_b;
    reg [6:0] row_c;
    reg [6:0] row_d;
    reg [3:0] bank_d;
    reg       iss_db_q;
    reg       iss_conj_a_q;
    reg       iss_conj_b_q;
    reg       iss_neg_q;
    reg       iss_zero_c_q;
    reg       iss_fwd_q;
    reg [3:0] bank_a;
    reg [3:0] bank_b;
    reg [3:0] bank_c;
    reg       c_dc0;
    reg       c_dc1;
    reg       c_dc2;
    reg       rd_valid_q;
    reg [6:0] rd_row;
    reg [3:0] rd_bank;

    always @(posedge clk) begin
        if (!rst_n) begin
            iss_valid_q <= 1'b0;
            ld_valid_q <= 1'b0;
            rd_valid_q <= 1'b0;
            bist_start_q <= 1'b0;
        end else begin
            iss_valid_q <= iss_valid;
            ld_valid_q <= ld_valid;
            rd_valid_q <= rd_valid;
            bist_start_q <= bist_start;
        end
    end

    wire iss_clk;
    wire ld_clk;
    wire rd_clk;

    clock_gate u_iss_gate (
        .clk         (clk),
        .enable      (iss_valid),
        .test_enable (scan_en),
        .gated_clk   (iss_clk)
    );

    clock_gate u_ld_gate (
        .clk         (clk),
        .enable      (ld_valid),
        .test_enable (scan_en),
        .gated_clk   (ld_clk)
    );

    clock_gate u_rd_gate (
        .clk         (clk),
        .enable      (rd_valid),
        .test_enable (scan_en),
        .gated_clk   (rd_clk)
    );

    // bank decode ahead of the port registers, which leaves the bank read edge
    // only the request select behind them
    wire iss_c_needed = ~iss_zero_c & ~iss_fwd;

    always @(posedge iss_clk) begin
        row_a <= {iss_va, iss_word[3:2]};
        row_b <= {iss_vb, iss_word[3:2]};
        row_c <= {iss_vc, iss_word[3:2]};
        row_d <= {iss_vd, iss_word[3:2]};
        bank_d <= bank_of(iss_vd[1:0], iss_word[1:0]);
        iss_db_q <= iss_db;
        iss_conj_a_q <= iss_conj_a;
        iss_conj_b_q <= iss_conj_b;
        iss_neg_q <= iss_neg;
        iss_zero_c_q <= iss_zero_c;
        iss_fwd_q <= iss_fwd;
        bank_a <= bank_of(iss_va[1:0], iss_word[1:0]);
        bank_b <= bank_of(iss_vb[1:0], iss_word[1:0]);
        bank_c <= bank_of(iss_vc[1:0], iss_word[1:0]);
        c_dc0 <= iss_c_needed & (iss_dc == 2'd0);
        c_dc1 <= iss_c_needed & (iss_dc == 2'd1);
        c_dc2 <= iss_c_needed & (iss_dc == 2'd2);
    end

    always @(posedge ld_clk) begin
        ld_row_q <= {ld_vd, ld_word[3:2]};
        ld_bank_q <= bank_of(ld_vd[1:0], ld_word[1:0]);
        ld_data_q <= ld_data;
    end

    always @(posedge rd_clk) begin
        rd_row <= {rd_vs, rd_word[3:2]};
        rd_bank <= bank_of(rd_vs[1:0], rd_word[1:0]);
    end

    // stage 0, loaded at the bank read edge of a
    reg        s0_valid;
    reg        s0_db;
    reg        s0_c_dc0;
    reg        s0_c_dc1;
    reg        s0_c_dc2;
    reg        s0_zero_c;
    reg        s0_fwd;
    reg        s0_conj_a;
    reg        s0_conj_b;
    reg        s0_neg;
    reg  [3:0] s0_bank_a;
    reg  [3:0] s0_bank_b;
    reg  [3:0] s0_bank_c;
    reg  [6:0] s0_row_b;
    reg  [6:0] s0_row_c;
    reg  [6:0] s0_row_d;
    reg  [3:0] s0_bank_d;

    // stages 1 to 3
    reg        s1_c_dc0;
    reg        s1_c_dc1;
    reg        s1_c_dc2;
    reg        s1_zero_c;
    reg        s1_fwd;
    reg        s1_neg;
    reg  [6:0] s1_row_c;
    reg  [6:0] s1_row_d;
    reg  [3:0] s1_bank_d;
    reg        s2_c_dc1;
    reg        s2_c_dc2;
    reg        s2_zero_c;
    reg        s2_fwd;
    reg  [6:0] s2_row_d;
    reg  [3:0] s2_bank_d;
    reg  [6:0] s3_row_d;
    reg  [3:0] s3_bank_d;

    // stages 4 to 8 carry the destination only
    reg  [8:4] tail_valid;
    reg  [6:0] s4_row_d;
    reg  [3:0] s4_bank_d;
    reg  [6:0] s5_row_d;
    reg  [3:0] s5_bank_d;
    reg  [6:0] s6_row_d;
    reg  [3:0] s6_bank_d;
    reg  [6:0] s7_row_d;
    reg  [3:0] s7_bank_d;

    always @(posedge clk) begin
        if (!rst_n) begin
            s0_valid <= 1'b0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            tail_valid <= 5'd0;
            store_valid <= 1'b0;
        end else begin
            s0_valid <= iss_valid_q;
            s1_valid <= s0_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            tail_valid <= {tail_valid[7:4], s3_valid};
            store_valid <= rd_valid_q;
        end
    end

    assign s8_valid = tail_valid[8];

    wire s0_clk;
    wire s1_clk;
    wire s2_clk;
    wire s3_clk;
    wire tail_clk;
    wire store_clk;

    clock_gate u_s0_gate (
        .clk         (clk),
        .enable      (iss_valid_q),
        .test_enable (scan_en),
        .gated_clk   (s0_clk)
    );

    clock_gate u_s1_gate (
        .clk         (clk),
        .enable      (s0_valid),
        .test_enable (scan_en),
        .gated_clk   (s1_clk)
    );

    clock_gate u_s2_gate (
        .clk         (clk),
        .enable      (s1_valid),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    clock_gate u_s3_gate (
        .clk         (clk),
        .enable      (s2_valid),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (s3_valid | (|tail_valid[7:4])),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    clock_gate u_store_gate (
        .clk         (clk),
        .enable      (rd_valid_q),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
    );

    always @(posedge s0_clk) begin
        s0_db <= iss_db_q;
        s0_c_dc0 <= c_dc0;
        s0_c_dc1 <= c_dc1;
        s0_c_dc2 <= c_dc2;
        s0_zero_c <= iss_zero_c_q;
        s0_fwd <= iss_fwd_q;
        s0_conj_a <= iss_conj_a_q;
        s0_conj_b <= iss_conj_b_q;
        s0_neg <= iss_neg_q;
        s0_bank_a <= bank_a;
        s0_bank_b <= bank_b;
        s0_bank_c <= bank_c;
        s0_row_b <= row_b;
        s0_row_c <= row_c;
        s0_row_d <= row_d;
        s0_bank_d <= bank_d;
    end

    always @(posedge s1_clk) begin
        s1_bank_b_now <= s0_bank_b & {4{~s0_db}};
        s1_bank_b_late <= s0_bank_b & {4{s0_db}};
        s1_c_dc0 <= s0_c_dc0;
        s1_c_dc1 <= s0_c_dc1;
        s1_c_dc2 <= s0_c_dc2;
        s1_zero_c <= s0_zero_c;
        s1_fwd <= s0_fwd;
        s1_conj_a <= s0_conj_a;
        s1_conj_b <= s0_conj_b;
        s1_neg <= s0_neg;
        s1_bank_a <= s0_bank_a;
        s1_bank_c <= s0_bank_c;
        s1_row_c <= s0_row_c;
        s1_row_d <= s0_row_d;
        s1_bank_d <= s0_bank_d;
    end

    always @(posedge s2_clk) begin
        s2_c_dc0 <= s1_c_dc0;
        s2_c_dc1 <= s1_c_dc1;
        s2_c_dc2 <= s1_c_dc2;
        s2_zero_c <= s1_zero_c;
        s2_fwd <= s1_fwd;
        s2_neg <= s1_neg;
        s2_bank_c <= s1_bank_c;
        s2_row_d <= s1_row_d;
        s2_bank_d <= s1_bank_d;
    end

    always @(posedge s3_clk) begin
        s3_c_dc2 <= s2_c_dc2;
        s3_zero_c <= s2_zero_c;
        s3_fwd <= s2_fwd;
        s3_bank_c <= s2_bank_c;
        s3_row_d <= s2_row_d;
        s3_bank_d <= s2_bank_d;
    end

    always @(posedge tail_clk) begin
        s4_row_d <= s3_row_d;
        s4_bank_d <= s3_bank_d;
        s5_row_d <= s4_row_d;
        s5_bank_d <= s4_bank_d;
        s6_row_d <= s5_row_d;
        s6_bank_d <= s5_bank_d;
        s7_row_d <= s6_row_d;
        s7_bank_d <= s6_bank_d;
        s8_row_d <= s7_row_d;
        s8_bank_d <= s7_bank_d;
    end

    always @(posedge store_clk) begin
        store_bank <= rd_bank;
    end

    // c staging strobes for edges 2 and 3
    assign c_early_load = s1_valid & s1_c_dc0;
    assign c_hold_load = s2_valid & (s2_c_dc0 | s2_c_dc1);

    // read requests
    wire [3:0] request_a = bank_a & {4{iss_valid_q}};
    wire [3:0] request_b0 = bank_b & {4{iss_valid_q & ~iss_db_q}};
    wire [3:0] request_c0 = bank_c & {4{iss_valid_q & c_dc0}};
    wire [3:0] request_b1 = s0_bank_b & {4{s0_valid & s0_db}};
    wire [3:0] request_c1 = s0_bank_c & {4{s0_valid & s0_c_dc1}};
    wire [3:0] request_c2 = s1_bank_c & {4{s1_valid & s1_c_dc2}};
    wire [3:0] request_st = rd_bank & {4{rd_valid_q}};

    assign read_bank = {request_st, request_c2, request_c1, request_b1, request_c0, request_b0, request_a};
    assign read_row = {rd_row, s1_row_c, s0_row_c, s0_row_b, row_c, row_b, row_a};

endmodule
