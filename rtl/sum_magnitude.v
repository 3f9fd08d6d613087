module sum_magnitude (
    input  wire [61:0] high,
    input  wire        low_zero,
    output wire        neg,
    output wire        overflow,
    output wire [41:0] window,
    output wire [4:0]  lead_zeros,
    output wire        below_normal
);

    // a negative sum is inverted and the +1 of its negation enters at bit 22.
    // leading zeros are counted before that carry, so they are one too many
    // where it runs past the leading one, and rounding corrects that case
    assign neg = high[61];

    wire [61:0] inverted = high ^ {62{neg}};
    wire        carry    = neg & low_zero;

    assign window   = inverted[41:0] + {41'd0, carry};
    assign overflow = (|inverted[61:42]) | (carry & (&inverted[41:0]));

    leading_zero_count u_lzc (
        .value    ({inverted[41:11], 1'b0}),
        .count    (lead_zeros),
        .all_zero (below_normal)
    );

endmodule
