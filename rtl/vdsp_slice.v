module vdsp_slice (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clk_en,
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
    output wire        st_valid,
    output wire [63:0] st_data,
    input  wire        bist_start,
    output wire        bist_done,
    output wire [3:0]  bist_fail,
    input  wire        scan_en,
    input  wire [11:0] scan_in,
    output wire [11:0] scan_out
);

    localparam LANES = 2;

    // reset and enable, ahead of the root gate
    reg rst_n_q;
    reg clk_en_q;

    always @(posedge clk) begin
        rst_n_q <= rst_n;
        clk_en_q <= clk_en;
    end

    wire core_clk;

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (clk_en_q | ~rst_n_q),
        .test_enable (scan_en),
        .gated_clk   (core_clk)
    );

    // scan chains are stitched in layout
    assign scan_out = 12'd0;

    // control
    wire [27:0]  read_bank;
    wire [48:0]  read_row;
    wire         s1_valid;
    wire [3:0]   s1_bank_a;
    wire [3:0]   s1_bank_b_now;
    wire [3:0]   s1_bank_b_late;
    wire         s1_conj_a;
    wire         s1_conj_b;
    wire         c_early_load;
    wire [3:0]   s1_bank_c;
    wire         c_hold_load;
    wire         s2_c_dc0;
    wire [3:0]   s2_bank_c;
    wire         s3_valid;
    wire         s3_zero_c;
    wire         s3_fwd;
    wire         s3_c_dc2;
    wire [3:0]   s3_bank_c;
    wire         lane_valid;
    wire         lane_neg;
    wire         store_valid;
    wire [3:0]   store_bank;
    wire         s8_valid;
    wire [6:0]   s8_row_d;
    wire [3:0]   s8_bank_d;
    wire         ld_valid_q;
    wire [6:0]   ld_row_q;
    wire [3:0]   ld_bank_q;
    wire [63:0]  ld_data_q;
    wire         bist_start_q;

    slice_ctrl u_ctrl (
        .clk            (core_clk),
        .rst_n          (rst_n_q),
        .scan_en        (scan_en),
        .iss_valid      (iss_valid),
        .iss_word       (iss_word),
        .iss_va         (iss_va),
        .iss_vb         (iss_vb),
        .iss_vc         (iss_vc),
        .iss_vd         (iss_vd),
        .iss_db         (iss_db),
        .iss_dc         (iss_dc),
        .iss_conj_a     (iss_conj_a),
        .iss_conj_b     (iss_conj_b),
        .iss_neg        (iss_neg),
        .iss_zero_c     (iss_zero_c),
        .iss_fwd        (iss_fwd),
        .ld_valid       (ld_valid),
        .ld_vd          (ld_vd),
        .ld_word        (ld_word),
        .ld_data        (ld_data),
        .rd_valid       (rd_valid),
        .rd_vs          (rd_vs),
        .rd_word        (rd_word),
        .bist_start     (bist_start),
        .read_bank      (read_bank),
        .read_row       (read_row),
        .s1_valid       (s1_valid),
        .s1_bank_a      (s1_bank_a),
        .s1_bank_b_now  (s1_bank_b_now),
        .s1_bank_b_late (s1_bank_b_late),
        .s1_conj_a      (s1_conj_a),
        .s1_conj_b      (s1_conj_b),
        .c_early_load   (c_early_load),
        .s1_bank_c      (s1_bank_c),
        .c_hold_load    (c_hold_load),
        .s2_c_dc0       (s2_c_dc0),
        .s2_bank_c      (s2_bank_c),
        .s3_valid       (s3_valid),
        .s3_zero_c      (s3_zero_c),
        .s3_fwd         (s3_fwd),
        .s3_c_dc2       (s3_c_dc2),
        .s3_bank_c      (s3_bank_c),
        .s2_valid       (lane_valid),
        .s2_neg         (lane_neg),
        .store_valid    (store_valid),
        .store_bank     (store_bank),
        .s8_valid       (s8_valid),
        .s8_row_d       (s8_row_d),
        .s8_bank_d      (s8_bank_d),
        .ld_valid_q     (ld_valid_q),
        .ld_row_q       (ld_row_q),
        .ld_bank_q      (ld_bank_q),
        .ld_data_q      (ld_data_q),
        .bist_start_q   (bist_start_q)
    );

    // banks
    wire [3:0]   write_enable;
    wire [27:0]  write_row;
    wire [255:0] write_data;
    wire [255:0] read_data;
    wire [255:0] read_data_q;
    wire         bist_active;
    wire         bist_read_enable;
    wire [6:0]   bist_read_row;
    wire         bist_write_enable;
    wire [6:0]   bist_write_row;
    wire         bist_write_bit;

    bank_set u_bank_set (
        .clk               (core_clk),
        .rst_n             (rst_n_q),
        .scan_en           (scan_en),
        .read_bank         (read_bank),
        .read_row          (read_row),
        .write_enable      (write_enable),
        .write_row         (write_row),
        .write_data        (write_data),
        .bist_active       (bist_active),
        .bist_read_enable  (bist_read_enable),
        .bist_read_row     (bist_read_row),
        .bist_write_enable (bist_write_enable),
        .bist_write_row    (bist_write_row),
        .bist_write_bit    (bist_write_bit),
        .read_data         (read_data),
        .read_data_q       (read_data_q)
    );

    slice_bist u_bist (
        .clk          (core_clk),
        .rst_n        (rst_n_q),
        .scan_en      (scan_en),
        .start        (bist_start_q),
        .read_data_q  (read_data_q),
        .active       (bist_active),
        .read_enable  (bist_read_enable),
        .read_row     (bist_read_row),
        .write_enable (bist_write_enable),
        .write_row    (bist_write_row),
        .write_bit    (bist_write_bit),
        .done         (bist_done),
        .fail         (bist_fail)
    );

    // operands
    wire [63:0] lane_a;
    wire [63:0] lane_b;
    wire [63:0] lane_c;
    wire [63:0] result;

    operand_stage u_operands (
        .clk            (core_clk),
        .rst_n          (rst_n_q),
        .scan_en        (scan_en),
        .read_data      (read_data),
        .read_data_q    (read_data_q),
        .ab_load        (s1_valid),
        .a_bank         (s1_bank_a),
        .b_bank_now     (s1_bank_b_now),
        .b_bank_late    (s1_bank_b_late),
        .conj_a         (s1_conj_a),
        .conj_b         (s1_conj_b),
        .c_early_load   (c_early_load),
        .c_early_bank   (s1_bank_c),
        .c_hold_load    (c_hold_load),
        .c_hold_early   (s2_c_dc0),
        .c_hold_bank    (s2_bank_c),
        .addend_load    (s3_valid),
        .addend_zero    (s3_zero_c),
        .addend_forward (s3_fwd),
        .addend_late    (s3_c_dc2),
        .addend_bank    (s3_bank_c),
        .result_valid   (s8_valid),
        .result         (result),
        .store_load     (store_valid),
        .store_bank     (store_bank),
        .lane_a         (lane_a),
        .lane_b         (lane_b),
        .lane_c         (lane_c),
        .st_valid       (st_valid),
        .st_data        (st_data)
    );

    // lanes
    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            cfma_lane u_lane (
                .clk       (core_clk),
                .rst_n     (rst_n_q),
                .scan_en   (scan_en),
                .in_valid  (lane_valid),
                .in_a      (lane_a[32*lane +: 32]),
                .in_b      (lane_b[32*lane +: 32]),
                .in_neg    (lane_neg),
                .in_c      (lane_c[32*lane +: 32]),
                .out_valid (),
                .out_d     (result[32*lane +: 32])
            );
        end
    endgenerate

    // writeback
    writeback u_writeback (
        .fma_valid    (s8_valid),
        .fma_bank     (s8_bank_d),
        .fma_row      (s8_row_d),
        .result       (result),
        .ld_valid     (ld_valid_q),
        .ld_bank      (ld_bank_q),
        .ld_row       (ld_row_q),
        .ld_data      (ld_data_q),
        .write_enable (write_enable),
        .write_row    (write_row),
        .write_data   (write_data)
    );

endmodule
