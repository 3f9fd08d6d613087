module vbuf (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         rd_valid,
    input  wire [8:0]   rd_addr,
    output reg  [255:0] rd_beat,

    input  wire         wr_valid,
    input  wire [8:0]   wr_addr,
    input  wire [255:0] wr_data,

    input  wire         bist_mode,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire         bist_bit,
    input  wire         bist_check,
    input  wire         bist_expect,
    output reg  [3:0]   bist_mismatch
);

    // buffer write register
    reg         write_valid;
    reg [8:0]   write_addr;
    reg [255:0] write_data;

    always @(posedge clk) begin
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= wr_valid;
    end

    wire write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (wr_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_addr <= wr_addr;
        write_data <= wr_data;
    end

    // macro pins
    wire [7:0]   row = write_valid ? write_addr[8:1] : rd_addr[8:1];
    wire [1:0]   pair_access;
    wire [127:0] low_data = bist_mode ? {128{bist_bit}} : write_data[127:0];
    wire [127:0] high_data = bist_mode ? {128{bist_bit}} : write_data[255:128];
    wire [127:0] read_data [0:3];

    assign pair_access[0] = (rd_valid && !rd_addr[0]) || (write_valid && !write_addr[0]);
    assign pair_access[1] = (rd_valid && rd_addr[0]) || (write_valid && write_addr[0]);

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : macro
            sram_1p_256x128 u_sram (
                .clk          (clk),
                .chip_enable  (bist_mode ? bist_ce : pair_access[m / 2]),
                .write_enable (bist_mode ? bist_we : write_valid),
                .addr         (bist_mode ? bist_addr : row),
                .write_data   ((m % 2 == 1) ? high_data : low_data),
                .read_data    (read_data[m])
            );
        end
    endgenerate

    // read data register
    reg read_valid;
    reg read_pair;

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            read_pair <= 1'b0;
        end else begin
            read_valid <= rd_valid;
            read_pair <= rd_addr[0];
        end
    end

    wire read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk)
        rd_beat <= read_pair ? {read_data[3], read_data[2]} : {read_data[1], read_data[0]};

    // bist compare at the macro outputs
    reg check_valid;
    reg check_expect;

    always @(posedge clk) begin
        if (rst) begin
            check_valid <= 1'b0;
            check_expect <= 1'b0;
            bist_mismatch <= 4'd0;
        end else begin
            check_valid <= bist_check;
            check_expect <= bist_expect;
            bist_mismatch[0] <= check_valid && (read_data[0] != {128{check_expect}});
            bist_mismatch[1] <= check_valid && (read_data[1] != {128{check_expect}});
            bist_mismatch[2] <= check_valid && (read_data[2] != {128{check_expect}});
            bist_mismatch[3] <= check_valid && (read_data[3] != {128{check_expect}});
        end
    end

endmodule
