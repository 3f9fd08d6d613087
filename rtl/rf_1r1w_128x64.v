module rf_1r1w_128x64 (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [6:0]  read_row,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [6:0]  write_row,
    input  wire [63:0] write_data
);

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (read_enable),
        .wen_in    (write_enable),
        .raddr_in  (read_row),
        .waddr_in  (write_row),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (read_data)
    );

endmodule
