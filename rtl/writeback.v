module writeback (
    input  wire         fma_valid,
    input  wire [3:0]   fma_bank,
    input  wire [6:0]   fma_row,
    input  wire [63:0]  result,
    input  wire         ld_valid,
    input  wire [3:0]   ld_bank,
    input  wire [6:0]   ld_row,
    input  wire [63:0]  ld_data,
    output wire [3:0]   write_enable,
    output wire [27:0]  write_row,
    output wire [255:0] write_data
);

    wire [3:0] fma_hit = fma_bank & {4{fma_valid}};
    wire [3:0] ld_hit = ld_bank & {4{ld_valid}};

    // the dispatcher never sends both to one bank in one cycle
    assign write_enable = fma_hit | ld_hit;

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            assign write_row[7*bank +: 7] = fma_hit[bank] ? fma_row : ld_row;
            assign write_data[64*bank +: 64] = fma_hit[bank] ? result : ld_data;
        end
    endgenerate

endmodule
