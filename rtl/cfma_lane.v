module cfma_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [31:0] in_a,
    input  wire [31:0] in_b,
    input  wire        in_neg,
    input  wire [31:0] in_c,
    output wire        out_valid,
    output wire [31:0] out_d
);

    // stage valid bits
    reg l1_valid;
    reg l2_valid;
    reg l3_valid;
    reg l4_valid;
    reg l5_valid;
    reg l6_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            l1_valid <= 1'b0;
            l2_valid <= 1'b0;
            l3_valid <= 1'b0;
            l4_valid <= 1'b0;
            l5_valid <= 1'b0;
            l6_valid <= 1'b0;
        end else begin
            l1_valid <= in_valid;
            l2_valid <= l1_valid;
            l3_valid <= l2_valid;
            l4_valid <= l3_valid;
            l5_valid <= l4_valid;
            l6_valid <= l5_valid;
        end
    end

    assign out_valid = l6_valid;

    // stage clock gates
    wire l1_clk;
    wire l2_clk;
    wire l3_clk;
    wire l4_clk;
    wire l5_clk;
    wire l6_clk;

    clock_gate u_l1_gate (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(l1_clk));
    clock_gate u_l2_gate (.clk(clk), .enable(l1_valid), .test_enable(scan_en), .gated_clk(l2_clk));
    clock_gate u_l3_gate (.clk(clk), .enable(l2_valid), .test_enable(scan_en), .gated_clk(l3_clk));
    clock_gate u_l4_gate (.clk(clk), .enable(l3_valid), .test_enable(scan_en), .gated_clk(l4_clk));
    clock_gate u_l5_gate (.clk(clk), .enable(l4_valid), .test_enable(scan_en), .gated_clk(l5_clk));
    clock_gate u_l6_gate (.clk(clk), .enable(l5_valid), .test_enable(scan_en), .gated_clk(l6_clk));

    // L1 operand decode
    wire [4:0]  ar_exp = in_a[14:10];
    wire [4:0]  ai_exp = in_a[30:26];
    wire [4:0]  br_exp = in_b[14:10];
    wire [4:0]  bi_exp = in_b[30:26];
    wire        ar_neg = in_a[15];
    wire        ai_neg = in_a[31];
    wire        br_neg = in_b[15];
    wire        bi_neg = in_b[31];

    // zero and subnormal operands get a zero significand
    wire [10:0] ar_mant = {11{ar_exp != 5'd0}} & {1'b1, in_a[9:0]};
    wire [10:0] ai_mant = {11{ai_exp != 5'd0}} & {1'b1, in_a[25:16]};
    wire [10:0] br_mant = {11{br_exp != 5'd0}} & {1'b1, in_b[9:0]};
    wire [10:0] bi_mant = {11{bi_exp != 5'd0}} & {1'b1, in_b[25:16]};

    wire ab_special = (&ar_exp) | (&ai_exp) | (&br_exp) | (&bi_exp);

    // L1 pre-adds, each with the sign of its product folded in, so that the
    // multipliers take signed operands and k3 comes out negated for the real sum
    wire k1_flip = br_neg ^ in_neg;
    wire k2_flip = ar_neg ^ in_neg;
    wire k3_flip = ~(ai_neg ^ in_neg);

    wire [4:0]         p1_exp;
    wire [4:0]         p2_exp;
    wire [4:0]         p3_exp;
    wire signed [12:0] p1_sum;
    wire signed [12:0] p2_sum;
    wire signed [12:0] p3_sum;

    fp16_preadd u_p1 (
        .x_exp   (ar_exp),
        .x_mant   (ar_mant),
        .x_neg   (ar_neg ^ k1_flip),
        .y_exp   (ai_exp),
        .y_mant   (ai_mant),
        .y_neg   (ai_neg ^ k1_flip),
        .sum_exp (p1_exp),
        .sum     (p1_sum)
    );

    fp16_preadd u_p2 (
        .x_exp   (bi_exp),
        .x_mant   (bi_mant),
        .x_neg   (bi_neg ^ k2_flip),
        .y_exp   (br_exp),
        .y_mant   (br_mant),
        .y_neg   (~br_neg ^ k2_flip),
        .sum_exp (p2_exp),
        .sum     (p2_sum)
    );

    fp16_preadd u_p3 (
        .x_exp   (br_exp),
        .x_mant   (br_mant),
        .x_neg   (br_neg ^ k3_flip),
        .y_exp   (bi_exp),
        .y_mant   (bi_mant),
        .y_neg   (bi_neg ^ k3_flip),
        .sum_exp (p3_exp),
        .sum     (p3_sum)
    );

    // product position in units of 2^-48, wraps only for zero products
    wire [5:0] k1_shift = {1'b0, br_exp} + {1'b0, p1_exp} - 6'd2;
    wire [5:0] k2_shift = {1'b0, ar_exp} + {1'b0, p2_exp} - 6'd2;
    wire [5:0] k3_shift = {1'b0, ai_exp} + {1'b0, p3_exp} - 6'd2;

    reg [10:0]        l1_br_mant;
    reg [10:0]        l1_ar_mant;
    reg [10:0]        l1_ai_mant;
    reg signed [12:0] l1_p1;
    reg signed [12:0] l1_p2;
    reg signed [12:0] l1_p3;
    reg [5:0]         l1_k1_shift;
    reg [5:0]         l1_k2_shift;
    reg [5:0]         l1_k3_shift;
    reg               l1_ab_special;

    always @(posedge l1_clk) begin
        l1_br_mant     <= br_mant;
        l1_ar_mant     <= ar_mant;
        l1_ai_mant     <= ai_mant;
        l1_p1         <= p1_sum;
        l1_p2         <= p2_sum;
        l1_p3         <= p3_sum;
        l1_k1_shift   <= k1_shift;
        l1_k2_shift   <= k2_shift;
        l1_k3_shift   <= k3_shift;
        l1_ab_special <= ab_special;
    end

    // L2 partial products, low 7 and high 6 pre-add bits
    wire [17:0]        k1_low  = l1_br_mant * l1_p1[6:0];
    wire [17:0]        k2_low  = l1_ar_mant * l1_p2[6:0];
    wire [17:0]        k3_low  = l1_ai_mant * l1_p3[6:0];
    wire signed [16:0] k1_high = $signed({1'b0, l1_br_mant}) * $signed(l1_p1[12:7]);
    wire signed [16:0] k2_high = $signed({1'b0, l1_ar_mant}) * $signed(l1_p2[12:7]);
    wire signed [16:0] k3_high = $signed({1'b0, l1_ai_mant}) * $signed(l1_p3[12:7]);

    reg [17:0]        l2_k1_low;
    reg [17:0]        l2_k2_low;
    reg [17:0]        l2_k3_low;
    reg signed [16:0] l2_k1_high;
    reg signed [16:0] l2_k2_high;
    reg signed [16:0] l2_k3_high;
    reg [5:0]         l2_k1_shift;
    reg [5:0]         l2_k2_shift;
    reg [5:0]         l2_k3_shift;
    reg               l2_ab_special;

    always @(posedge l2_clk) begin
        l2_k1_low     <= k1_low;
        l2_k2_low     <= k2_low;
        l2_k3_low     <= k3_low;
        l2_k1_high    <= k1_high;
        l2_k2_high    <= k2_high;
        l2_k3_high    <= k3_high;
        l2_k1_shift   <= l1_k1_shift;
        l2_k2_shift   <= l1_k2_shift;
        l2_k3_shift   <= l1_k3_shift;
        l2_ab_special <= l1_ab_special;
    end

    // L3 products, exact in 24 bits
    wire signed [23:0] k1 = (l2_k1_high <<< 7) + $signed({6'd0, l2_k1_low});
    wire signed [23:0] k2 = (l2_k2_high <<< 7) + $signed({6'd0, l2_k2_low});
    wire signed [23:0] k3 = (l2_k3_high <<< 7) + $signed({6'd0, l2_k3_low});

    // L3 addend decode, placed at exponent + 23
    wire [4:0]  cr_exp = in_c[14:10];
    wire [4:0]  ci_exp = in_c[30:26];
    wire [10:0] cr_mant = {11{cr_exp != 5'd0}} & {1'b1, in_c[9:0]};
    wire [10:0] ci_mant = {11{ci_exp != 5'd0}} & {1'b1, in_c[25:16]};

    wire signed [11:0] cr = in_c[15] ? -$signed({1'b0, cr_mant}) : $signed({1'b0, cr_mant});
    wire signed [11:0] ci = in_c[31] ? -$signed({1'b0, ci_mant}) : $signed({1'b0, ci_mant});

    wire [5:0] cr_shift = {1'b0, cr_exp} + 6'd23;
    wire [5:0] ci_shift = {1'b0, ci_exp} + 6'd23;

    // L3 placement, first two bits
    wire signed [26:0] k1_wide = {{3{k1[23]}}, k1};
    wire signed [26:0] k2_wide = {{3{k2[23]}}, k2};
    wire signed [26:0] k3_wide = {{3{k3[23]}}, k3};
    wire signed [14:0] cr_wide = {{3{cr[11]}}, cr};
    wire signed [14:0] ci_wide = {{3{ci[11]}}, ci};

    wire signed [26:0] k1_part = k1_wide <<< l2_k1_shift[1:0];
    wire signed [26:0] k2_part = k2_wide <<< l2_k2_shift[1:0];
    wire signed [26:0] k3_part = k3_wide <<< l2_k3_shift[1:0];
    wire signed [14:0] cr_part = cr_wide <<< cr_shift[1:0];
    wire signed [14:0] ci_part = ci_wide <<< ci_shift[1:0];

    // special results, NaN before infinity
    wire re_special     = l2_ab_special | (&cr_exp);
    wire im_special     = l2_ab_special | (&ci_exp);
    wire re_special_nan = l2_ab_special | (|in_c[9:0]);
    wire im_special_nan = l2_ab_special | (|in_c[25:16]);

    reg signed [26:0] l3_k1;
    reg signed [26:0] l3_k2;
    reg signed [26:0] l3_k3;
    reg signed [14:0] l3_cr;
    reg signed [14:0] l3_ci;
    reg [3:0]         l3_k1_shift;
    reg [3:0]         l3_k2_shift;
    reg [3:0]         l3_k3_shift;
    reg [3:0]         l3_cr_shift;
    reg [3:0]         l3_ci_shift;
    reg               l3_re_special;
    reg               l3_im_special;
    reg               l3_re_special_nan;
    reg               l3_im_special_nan;
    reg               l3_re_special_neg;
    reg               l3_im_special_neg;

    always @(posedge l3_clk) begin
        l3_k1             <= k1_part;
        l3_k2             <= k2_part;
        l3_k3             <= k3_part;
        l3_cr             <= cr_part;
        l3_ci             <= ci_part;
        l3_k1_shift       <= l2_k1_shift[5:2];
        l3_k2_shift       <= l2_k2_shift[5:2];
        l3_k3_shift       <= l2_k3_shift[5:2];
        l3_cr_shift       <= cr_shift[5:2];
        l3_ci_shift       <= ci_shift[5:2];
        l3_re_special     <= re_special;
        l3_im_special     <= im_special;
        l3_re_special_nan <= re_special_nan;
        l3_im_special_nan <= im_special_nan;
        l3_re_special_neg <= in_c[15];
        l3_im_special_neg <= in_c[31];
    end

    // L4 placement in steps of four
    wire signed [83:0] k1_full = {{57{l3_k1[26]}}, l3_k1};
    wire signed [83:0] k2_full = {{57{l3_k2[26]}}, l3_k2};
    wire signed [83:0] k3_full = {{57{l3_k3[26]}}, l3_k3};
    wire signed [83:0] cr_full = {{69{l3_cr[14]}}, l3_cr};
    wire signed [83:0] ci_full = {{69{l3_ci[14]}}, l3_ci};

    wire [83:0] k1_term = k1_full <<< {l3_k1_shift, 2'b00};
    wire [83:0] k2_term = k2_full <<< {l3_k2_shift, 2'b00};
    wire [83:0] k3_term = k3_full <<< {l3_k3_shift, 2'b00};
    wire [83:0] cr_term = cr_full <<< {l3_cr_shift, 2'b00};
    wire [83:0] ci_term = ci_full <<< {l3_ci_shift, 2'b00};

    // L4 three-term sums
    wire [83:0] re_sum = k1_term + k3_term + cr_term;
    wire [83:0] im_sum = k1_term + k2_term + ci_term;

    // only bits 83:22 go on, with a flag for zero low bits. no normal result
    // has its guard bit below magnitude bit 22, so the magnitude and the
    // sticky bit need no more
    reg [61:0] l4_re_high;
    reg [61:0] l4_im_high;
    reg        l4_re_low_zero;
    reg        l4_im_low_zero;
    reg        l4_re_special;
    reg        l4_im_special;
    reg        l4_re_special_nan;
    reg        l4_im_special_nan;
    reg        l4_re_special_neg;
    reg        l4_im_special_neg;

    always @(posedge l4_clk) begin
        l4_re_high        <= re_sum[83:22];
        l4_im_high        <= im_sum[83:22];
        l4_re_low_zero    <= re_sum[21:0] == 22'd0;
        l4_im_low_zero    <= im_sum[21:0] == 22'd0;
        l4_re_special     <= l3_re_special;
        l4_im_special     <= l3_im_special;
        l4_re_special_nan <= l3_re_special_nan;
        l4_im_special_nan <= l3_im_special_nan;
        l4_re_special_neg <= l3_re_special_neg;
        l4_im_special_neg <= l3_im_special_neg;
    end

    // L5 magnitude and leading zeros
    wire        re_neg;
    wire        im_neg;
    wire        re_overflow;
    wire        im_overflow;
    wire [41:0] re_window;
    wire [41:0] im_window;
    wire [4:0]  re_lead_zeros;
    wire [4:0]  im_lead_zeros;
    wire        re_below_normal;
    wire        im_below_normal;

    sum_magnitude u_re_magnitude (
        .high         (l4_re_high),
        .low_zero     (l4_re_low_zero),
        .neg          (re_neg),
        .overflow     (re_overflow),
        .window       (re_window),
        .lead_zeros   (re_lead_zeros),
        .below_normal (re_below_normal)
    );

    sum_magnitude u_im_magnitude (
        .high         (l4_im_high),
        .low_zero     (l4_im_low_zero),
        .neg          (im_neg),
        .overflow     (im_overflow),
        .window       (im_window),
        .lead_zeros   (im_lead_zeros),
        .below_normal (im_below_normal)
    );

    reg        l5_re_neg;
    reg        l5_im_neg;
    reg        l5_re_overflow;
    reg        l5_im_overflow;
    reg [41:0] l5_re_window;
    reg [41:0] l5_im_window;
    reg [4:0]  l5_re_lead_zeros;
    reg [4:0]  l5_im_lead_zeros;
    reg        l5_re_below_normal;
    reg        l5_im_below_normal;
    reg        l5_re_sticky;
    reg        l5_im_sticky;
    reg        l5_re_special;
    reg        l5_im_special;
    reg        l5_re_special_nan;
    reg        l5_im_special_nan;
    reg        l5_re_special_neg;
    reg        l5_im_special_neg;

    always @(posedge l5_clk) begin
        l5_re_neg          <= re_neg;
        l5_im_neg          <= im_neg;
        l5_re_overflow     <= re_overflow;
        l5_im_overflow     <= im_overflow;
        l5_re_window       <= re_window;
        l5_im_window       <= im_window;
        l5_re_lead_zeros   <= re_lead_zeros;
        l5_im_lead_zeros   <= im_lead_zeros;
        l5_re_below_normal <= re_below_normal;
        l5_im_below_normal <= im_below_normal;
        l5_re_sticky       <= ~l4_re_low_zero;
        l5_im_sticky       <= ~l4_im_low_zero;
        l5_re_special      <= l4_re_special;
        l5_im_special      <= l4_im_special;
        l5_re_special_nan  <= l4_re_special_nan;
        l5_im_special_nan  <= l4_im_special_nan;
        l5_re_special_neg  <= l4_re_special_neg;
        l5_im_special_neg  <= l4_im_special_neg;
    end

    // L6 normalize, round and pack
    wire [15:0] re_result;
    wire [15:0] im_result;

    fp16_round u_re_round (
        .sum_neg      (l5_re_neg),
        .overflow     (l5_re_overflow),
        .window       (l5_re_window),
        .lead_zeros   (l5_re_lead_zeros),
        .below_normal (l5_re_below_normal),
        .sticky_low   (l5_re_sticky),
        .special      (l5_re_special),
        .special_nan  (l5_re_special_nan),
        .special_neg  (l5_re_special_neg),
        .result       (re_result)
    );

    fp16_round u_im_round (
        .sum_neg      (l5_im_neg),
        .overflow     (l5_im_overflow),
        .window       (l5_im_window),
        .lead_zeros   (l5_im_lead_zeros),
        .below_normal (l5_im_below_normal),
        .sticky_low   (l5_im_sticky),
        .special      (l5_im_special),
        .special_nan  (l5_im_special_nan),
        .special_neg  (l5_im_special_neg),
        .result       (im_result)
    );

    reg [31:0] l6_result;

    always @(posedge l6_clk) begin
        l6_result <= {im_result, re_result};
    end

    assign out_d = l6_result;

endmodule
