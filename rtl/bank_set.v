module bank_set #(
    parameter REQUESTS = 7
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire [4*REQUESTS-1:0]   read_bank,
    input  wire [7*REQUESTS-1:0]   read_row,
    input  wire [3:0]              write_enable,
    input  wire [27:0]             write_row,
    input  wire [255:0]            write_data,
    input  wire                    bist_active,
    input  wire                    bist_read_enable,
    input  wire [6:0]              bist_read_row,
    input  wire                    bist_write_enable,
    input  wire [6:0]              bist_write_row,
    input  wire                    bist_write_bit,
    output wire [255:0]            read_data,
    output wire [255:0]            read_data_q
);

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            reg         hit;
            reg  [6:0]  row;
            integer     request;
            wire        macro_ren;
            wire [6:0]  macro_raddr;
            wire        macro_wen;
            wire [6:0]  macro_waddr;
            wire [63:0] macro_wdata;
            wire [63:0] macro_rdata;
            reg         read_done;
            wire        capture_clk;
            reg  [63:0] captured;

            // read port select
            // requests that meet on a bank are identical, so their rows are simply ORed
            always @(*) begin
                hit = 1'b0;
                row = 7'd0;
                for (request = 0; request < REQUESTS; request = request + 1) begin
                    hit = hit | read_bank[4*request + bank];
                    row = row | (read_row[7*request +: 7] & {7{read_bank[4*request + bank]}});
                end
            end

            // bist mux
            assign macro_ren = bist_active ? bist_read_enable : hit;
            assign macro_raddr = bist_active ? bist_read_row : row;
            assign macro_wen = bist_active ? bist_write_enable : write_enable[bank];
            assign macro_waddr = bist_active ? bist_write_row : write_row[7*bank +: 7];
            assign macro_wdata = bist_active ? {64{bist_write_bit}} : write_data[64*bank +: 64];

            rf_1r1w_128x64 u_rf (
                .clk          (clk),
                .read_enable  (macro_ren),
                .read_row     (macro_raddr),
                .read_data    (macro_rdata),
                .write_enable (macro_wen),
                .write_row    (macro_waddr),
                .write_data   (macro_wdata)
            );

            // read data capture
            always @(posedge clk) begin
                if (!rst_n)
                    read_done <= 1'b0;
                else
                    read_done <= macro_ren;
            end

            clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (read_done),
                .test_enable (scan_en),
                .gated_clk   (capture_clk)
            );

            always @(posedge capture_clk) begin
                captured <= macro_rdata;
            end

            assign read_data[64*bank +: 64] = macro_rdata;
            assign read_data_q[64*bank +: 64] = captured;
        end
    endgenerate

endmodule
