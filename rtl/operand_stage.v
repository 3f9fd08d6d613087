module operand_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [255:0] read_data,
    input  wire [255:0] read_data_q,

    input  wire         ab_load,
    input  wire [3:0]   a_bank,
    input  wire [3:0]   b_bank_now,
    input  wire [3:0]   b_bank_late,
    input  wire         conj_a,
    input  wire         conj_b,
    input  wire         c_early_load,
    input  wire [3:0]   c_early_bank,
    input  wire         c_hold_load,
    input  wire         c_hold_early,
    input  wire [3:0]   c_hold_bank,
    input  wire         addend_load,
    input  wire         addend_zero,
    input  wire         addend_forward,
    input  wire         addend_late,
    input  wire [3:0]   addend_bank,
    input  wire         result_valid,
    input  wire [63:0]  result,
    input  wire         store_load,
    input  wire [3:0]   store_bank,

    output reg  [63:0]  lane_a,
    output reg  [63:0]  lane_b,
    output reg  [63:0]  lane_c,
    output reg          st_valid,
    output reg  [63:0]  st_data
);

    function [63:0] pick;
        input [255:0] words;
        input [3:0]   bank;
        begin
            pick = (words[63:0] & {64{bank[0]}})
                 | (words[127:64] & {64{bank[1]}})
                 | (words[191:128] & {64{bank[2]}})
                 | (words[255:192] & {64{bank[3]}});
        end
    endfunction

    // sign of the imaginary part of each element
    function [63:0] conjugate;
        input enable;
        begin
            conjugate = {enable, 31'd0, enable, 31'd0};
        end
    endfunction

    reg  [63:0] c_early;
    reg  [63:0] c_hold;
    reg  [63:0] forwarded;

    wire ab_clk;
    wire c_early_clk;
    wire c_hold_clk;
    wire addend_clk;
    wire forward_clk;
    wire store_clk;

    clock_gate u_ab_gate (
        .clk         (clk),
        .enable      (ab_load),
        .test_enable (scan_en),
        .gated_clk   (ab_clk)
    );

    clock_gate u_c_early_gate (
        .clk         (clk),
        .enable      (c_early_load),
        .test_enable (scan_en),
        .gated_clk   (c_early_clk)
    );

    clock_gate u_c_hold_gate (
        .clk         (clk),
        .enable      (c_hold_load),
        .test_enable (scan_en),
        .gated_clk   (c_hold_clk)
    );

    clock_gate u_addend_gate (
        .clk         (clk),
        .enable      (addend_load),
        .test_enable (scan_en),
        .gated_clk   (addend_clk)
    );

    clock_gate u_forward_gate (
        .clk         (clk),
        .enable      (result_valid),
        .test_enable (scan_en),
        .gated_clk   (forward_clk)
    );

    clock_gate u_store_gate (
        .clk         (clk),
        .enable      (store_load),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
    );

    // edge 2, lane operands
    // b at db = 1 is taken from the macro outputs because the lane needs it on the
    // edge after its read; the path is the macro access plus a one-hot select
    always @(posedge ab_clk) begin
        lane_a <= pick(read_data_q, a_bank) ^ conjugate(conj_a);
        lane_b <= (pick(read_data_q, b_bank_now) | pick(read_data, b_bank_late)) ^ conjugate(conj_b);
    end

    // addend alignment for dc = 0 and 1
    always @(posedge c_early_clk) begin
        c_early <= pick(read_data_q, c_early_bank);
    end

    always @(posedge c_hold_clk) begin
        c_hold <= c_hold_early ? c_early : pick(read_data_q, c_hold_bank);
    end

    // edge 4, addend
    always @(posedge addend_clk) begin
        if (addend_zero)
            lane_c <= 64'd0;
        else if (addend_forward)
            lane_c <= forwarded;
        else if (addend_late)
            lane_c <= pick(read_data_q, addend_bank);
        else
            lane_c <= c_hold;
    end

    // lane results one edge after L6, for a consumer six cycles behind
    always @(posedge forward_clk) begin
        forwarded <= result;
    end

    // store read, edge 1, also straight from the macro outputs
    always @(posedge clk) begin
        if (!rst_n)
            st_valid <= 1'b0;
        else
            st_valid <= store_load;
    end

    always @(posedge store_clk) begin
        st_data <= pick(read_data, store_bank);
    end

endmodule
