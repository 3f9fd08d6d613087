module top_bist (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        clear,
    input  wire        go,
    output reg         finished,
    output reg         done,
    output reg  [15:0] bank_fail,
    output reg  [3:0]  buffer_fail,
    output reg  [3:0]  slice_timeout,

    output reg         slice_start,
    input  wire [3:0]  slice_done,
    input  wire [15:0] slice_fail,

    output reg         mode,
    output reg         ce,
    output reg         we,
    output reg  [7:0]  addr,
    output reg         data_bit,
    output reg         check,
    output reg         expected,
    input  wire [3:0]  mismatch
);

    // march c- on the buffer macros, all four in step
    reg       march_active;
    reg [2:0] element;
    reg [7:0] row;
    reg       write_phase;
    reg [2:0] drain;
    reg       buffer_done;

    wire descending = (element == 3'd3) || (element == 3'd4);
    wire read_one = (element == 3'd2) || (element == 3'd4);
    wire write_one = (element == 3'd1) || (element == 3'd3);
    wire row_done = (element == 3'd0) || (element == 3'd5) || write_phase;
    wire last_row = descending ? (row == 8'd0) : (row == 8'd255);

    always @(posedge clk) begin
        if (rst || clear) begin
            march_active <= 1'b0;
            element <= 3'd0;
            row <= 8'd0;
            write_phase <= 1'b0;
        end else if (go) begin
            march_active <= 1'b1;
            element <= 3'd0;
            row <= 8'd0;
            write_phase <= 1'b1;
        end else if (march_active) begin
            if (!row_done) begin
                write_phase <= 1'b1;
            end else if (!last_row) begin
                row <= descending ? row - 8'd1 : row + 8'd1;
                write_phase <= (element == 3'd0);
            end else if (element == 3'd5) begin
                march_active <= 1'b0;
            end else begin
                element <= element + 3'd1;
                row <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
                write_phase <= 1'b0;
            end
        end
    end

    // macro request registers
    always @(posedge clk) begin
        if (rst) begin
            ce <= 1'b0;
            we <= 1'b0;
            check <= 1'b0;
        end else begin
            ce <= march_active;
            we <= march_active && write_phase;
            check <= march_active && !write_phase;
        end
    end

    wire request_clk;

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (march_active),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        addr <= row;
        data_bit <= write_one;
        expected <= read_one;
    end

    // last compare lands four cycles after the last read
    always @(posedge clk) begin
        if (rst || clear) begin
            drain <= 3'd0;
            buffer_done <= 1'b0;
            mode <= 1'b0;
        end else if (go) begin
            drain <= 3'd0;
            buffer_done <= 1'b0;
            mode <= 1'b1;
        end else if (mode && !march_active && !buffer_done) begin
            drain <= drain + 3'd1;
            if (drain == 3'd4) begin
                buffer_done <= 1'b1;
                mode <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst || clear || go)
            buffer_fail <= 4'd0;
        else if (mode)
            buffer_fail <= buffer_fail | mismatch;
    end

    // slice bist, results taken once the start has reached every slice
    reg [13:0] wait_count;
    reg        slices_active;
    reg [3:0]  slice_seen;

    wire armed = (wait_count >= 14'd16);
    wire timeout = (wait_count == 14'h3fff);

    always @(posedge clk) begin
        if (rst)
            slice_start <= 1'b0;
        else
            slice_start <= go;
    end

    always @(posedge clk) begin
        if (rst || clear) begin
            slices_active <= 1'b0;
            wait_count <= 14'd0;
        end else if (go) begin
            slices_active <= 1'b1;
            wait_count <= 14'd0;
        end else if (slices_active) begin
            if (&slice_seen)
                slices_active <= 1'b0;
            else if (!timeout)
                wait_count <= wait_count + 14'd1;
        end
    end

    // a slice that never reports done is failed on every bank
    integer i;

    always @(posedge clk) begin
        if (rst || clear || go) begin
            slice_seen <= 4'd0;
            bank_fail <= 16'd0;
            slice_timeout <= 4'd0;
        end else if (slices_active) begin
            for (i = 0; i < 4; i = i + 1) begin
                if (!slice_seen[i] && armed && slice_done[i]) begin
                    slice_seen[i] <= 1'b1;
                    bank_fail[4*i +: 4] <= slice_fail[4*i +: 4];
                end else if (!slice_seen[i] && timeout) begin
                    slice_seen[i] <= 1'b1;
                    bank_fail[4*i +: 4] <= 4'hf;
                    slice_timeout[i] <= 1'b1;
                end
            end
        end
    end

    // completion
    reg running;

    always @(posedge clk) begin
        if (rst || clear) begin
            running <= 1'b0;
            finished <= 1'b0;
            done <= 1'b0;
        end else if (go) begin
            running <= 1'b1;
            finished <= 1'b0;
            done <= 1'b0;
        end else begin
            finished <= running && buffer_done && (&slice_seen);
            if (running && buffer_done && (&slice_seen)) begin
                running <= 1'b0;
                done <= 1'b1;
            end
        end
    end

endmodule
