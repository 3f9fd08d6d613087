module fp16_preadd (
    input  wire [4:0]         x_exp,
    input  wire [10:0]        x_mant,
    input  wire               x_neg,
    input  wire [4:0]         y_exp,
    input  wire [10:0]        y_mant,
    input  wire               y_neg,
    output wire [4:0]         sum_exp,
    output wire signed [12:0] sum
);

    // exponent difference
    wire       x_larger = x_exp >= y_exp;
    wire [4:0] x_ahead  = x_exp - y_exp;
    wire [4:0] y_ahead  = y_exp - x_exp;

    assign sum_exp = x_larger ? x_exp : y_exp;

    // align the smaller operand, shifted-out bits dropped
    wire [10:0] x_aligned = x_larger ? x_mant : x_mant >> y_ahead;
    wire [10:0] y_aligned = x_larger ? y_mant >> x_ahead : y_mant;

    // signed add
    wire signed [12:0] x_signed = x_neg ? -$signed({2'b00, x_aligned}) : $signed({2'b00, x_aligned});
    wire signed [12:0] y_signed = y_neg ? -$signed({2'b00, y_aligned}) : $signed({2'b00, y_aligned});

    assign sum = x_signed + y_signed;

endmodule
