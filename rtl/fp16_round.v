module fp16_round (
    input  wire        sum_neg,
    input  wire        overflow,
    input  wire [41:0] window,
    input  wire [4:0]  lead_zeros,
    input  wire        below_normal,
    input  wire        sticky_low,
    input  wire        special,
    input  wire        special_nan,
    input  wire        special_neg,
    output wire [15:0] result
);

    // normalize, one place of headroom for the negation carry
    wire [42:0] normalized = {1'b0, window} << lead_zeros;
    wire        guard      = normalized[30];
    wire        sticky     = (|normalized[29:0]) | sticky_low;
    wire        round_up   = guard & (sticky | normalized[31]);

    // the exponent goes in one low and the significand adds the step back,
    // from its leading one or from the negation carry above it. a rounding
    // carry out of the fraction then steps the exponent by itself
    wire [4:0]  exponent_low = 5'd29 - lead_zeros;
    wire [14:0] magnitude    = {exponent_low, 10'd0} + {3'd0, normalized[42:31]} + {14'd0, round_up};

    // range and special values
    wire to_infinity = overflow | ((&magnitude[14:10]) & ~below_normal);
    wire to_zero     = below_normal | (magnitude[14:10] == 5'd0);

    assign result = special     ? (special_nan ? 16'h7E00 : {special_neg, 15'h7C00}) :
                    to_infinity ? {sum_neg, 15'h7C00} :
                    to_zero     ? {sum_neg, 15'h0000} :
                                  {sum_neg, magnitude};

endmodule
