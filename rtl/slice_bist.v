module slice_bist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire [255:0] read_data_q,
    output reg          active,
    output wire         read_enable,
    output reg  [6:0]   read_row,
    output reg          write_enable,
    output reg  [6:0]   write_row,
    output reg          write_bit,
    output reg          done,
    output reg  [3:0]   fail
);

    // march c- elements
    // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
    reg  [2:0] element;
    reg  [6:0] row;
    reg        gap;
    reg        reading;
    reg        closing;
    reg        read_q;
    reg        expect_q;
    reg        check;
    reg        check_expect;

    wire launch = start & ~active & ~closing;
    wire step = active & ~gap;
    wire descending = (element == 3'd3) | (element == 3'd4);
    wire [2:0] next_element = element + 3'd1;

    assign read_enable = step & reading;

    // run state
    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            closing <= 1'b0;
            done <= 1'b0;
        end else if (launch) begin
            active <= 1'b1;
            done <= 1'b0;
        end else if (active & gap & (element == 3'd5)) begin
            active <= 1'b0;
            closing <= 1'b1;
        end else if (closing) begin
            closing <= 1'b0;
            done <= 1'b1;
        end
    end

    // address sequence
    // one idle cycle ends every element, so the last write of an element lands
    // before the next element reads that row
    wire sequence_clk;

    clock_gate u_sequence_gate (
        .clk         (clk),
        .enable      (launch | active),
        .test_enable (scan_en),
        .gated_clk   (sequence_clk)
    );

    always @(posedge sequence_clk) begin
        if (launch) begin
            element <= 3'd0;
            row <= 7'd0;
            gap <= 1'b0;
            reading <= 1'b0;
            read_row <= 7'd0;
        end else if (gap) begin
            element <= next_element;
            row <= 7'd0;
            gap <= 1'b0;
            reading <= 1'b1;
            read_row <= ((next_element == 3'd3) | (next_element == 3'd4)) ? 7'd127 : 7'd0;
        end else begin
            row <= row + 7'd1;
            gap <= (row == 7'd127);
            read_row <= descending ? read_row - 7'd1 : read_row + 7'd1;
        end
    end

    // each write follows the read of its row by one cycle
    wire write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (step),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            write_enable <= 1'b0;
        else
            write_enable <= step & (element != 3'd5);
    end

    always @(posedge write_clk) begin
        write_row <= read_row;
        write_bit <= element[0];
    end

    // compare, two edges after the read
    always @(posedge clk) begin
        if (!rst_n) begin
            read_q <= 1'b0;
            check <= 1'b0;
        end else begin
            read_q <= read_enable;
            check <= read_q;
        end
    end

    always @(posedge clk) begin
        expect_q <= ~element[0];
        check_expect <= expect_q;
    end

    wire [3:0] mismatch;

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            assign mismatch[bank] = read_data_q[64*bank +: 64] != {64{check_expect}};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            fail <= 4'd0;
        else if (launch)
            fail <= 4'd0;
        else
            fail <= fail | (mismatch & {4{check}});
    end

endmodule
