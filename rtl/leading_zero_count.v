module leading_zero_count (
    input  wire [31:0] value,
    output wire [4:0]  count,
    output wire        all_zero
);

    wire [15:0] zero_2;
    wire [15:0] count_2;
    wire [7:0]  zero_4;
    wire [15:0] count_4;
    wire [3:0]  zero_8;
    wire [11:0] count_8;
    wire [1:0]  zero_16;
    wire [7:0]  count_16;

    genvar j;

    // bit pairs
    generate
        for (j = 0; j < 16; j = j + 1) begin : g_pair
            assign zero_2[j]  = ~(value[2*j+1] | value[2*j]);
            assign count_2[j] = ~value[2*j+1];
        end
    endgenerate

    // merge upper and lower halves
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_quad
            assign zero_4[j]          = zero_2[2*j+1] & zero_2[2*j];
            assign count_4[2*j+1:2*j] = zero_2[2*j+1] ? {1'b1, count_2[2*j]} : {1'b0, count_2[2*j+1]};
        end
        for (j = 0; j < 4; j = j + 1) begin : g_oct
            assign zero_8[j]          = zero_4[2*j+1] & zero_4[2*j];
            assign count_8[3*j+2:3*j] = zero_4[2*j+1] ? {1'b1, count_4[4*j+1:4*j]} : {1'b0, count_4[4*j+3:4*j+2]};
        end
        for (j = 0; j < 2; j = j + 1) begin : g_hex
            assign zero_16[j]          = zero_8[2*j+1] & zero_8[2*j];
            assign count_16[4*j+3:4*j] = zero_8[2*j+1] ? {1'b1, count_8[6*j+2:6*j]} : {1'b0, count_8[6*j+5:6*j+3]};
        end
    endgenerate

    assign all_zero = zero_16[1] & zero_16[0];
    assign count    = zero_16[1] ? {1'b1, count_16[3:0]} : {1'b0, count_16[7:4]};

endmodule
