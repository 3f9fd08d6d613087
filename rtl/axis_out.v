module axis_out (
    input  wire         clk,
    input  wire         rst,
    input  wire         core_rst_n,
    input  wire         scan_en,

    input  wire         push,
    input  wire [255:0] push_data,
    input  wire         push_last,

    output reg  [255:0] m_axis_tdata,
    output wire         m_axis_tvalid,
    output reg          m_axis_tlast,
    input  wire         m_axis_tready,

    output reg          credit_return
);

    // eleven entries behind the output register make the twelve of the fifo
    localparam DEPTH = 11;

    wire [255:0] data [0:15];
    wire         last [0:15];
    reg  [3:0]   write_ptr;
    reg  [3:0]   read_ptr;
    reg  [3:0]   count;
    reg          out_valid;

    // no handshake while the port is in reset
    assign m_axis_tvalid = out_valid && core_rst_n;

    // the reset clears every count on the same edge, so it need not gate the handshake
    wire sent = out_valid && m_axis_tready;
    wire free = !out_valid || sent;
    wire refill = free && (count != 4'd0);

    // fifo entries, the pointer never reaches the spare ones
    genvar e;
    generate
        for (e = DEPTH; e < 16; e = e + 1) begin : spare
            assign data[e] = 256'd0;
            assign last[e] = 1'b0;
        end

        for (e = 0; e < DEPTH; e = e + 1) begin : slot
            reg [255:0] beat_data;
            reg         beat_last;
            wire        gated_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (push && (write_ptr == e)),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                beat_data <= push_data;
                beat_last <= push_last;
            end

            assign data[e] = beat_data;
            assign last[e] = beat_last;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            write_ptr <= 4'd0;
            read_ptr <= 4'd0;
            count <= 4'd0;
        end else begin
            if (push)
                write_ptr <= (write_ptr == DEPTH - 1) ? 4'd0 : write_ptr + 4'd1;
            if (refill)
                read_ptr <= (read_ptr == DEPTH - 1) ? 4'd0 : read_ptr + 4'd1;
            if (push && !refill)
                count <= count + 4'd1;
            else if (refill && !push)
                count <= count - 4'd1;
        end
    end

    // output register, held while stalled
    wire out_clk;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (refill),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk)
        m_axis_tdata <= data[read_ptr];

    // tlast is known from reset on, tdata only with tvalid
    always @(posedge clk) begin
        if (rst)
            m_axis_tlast <= 1'b0;
        else if (refill)
            m_axis_tlast <= last[read_ptr];
    end

    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else if (free)
            out_valid <= (count != 4'd0);
    end

    always @(posedge clk) begin
        if (rst)
            credit_return <= 1'b0;
        else
            credit_return <= sent;
    end

endmodule
