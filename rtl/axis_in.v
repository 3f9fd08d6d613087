module axis_in (
    input  wire         clk,
    input  wire         rst,
    input  wire         core_rst_n,
    input  wire         scan_en,

    input  wire [255:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    input  wire         s_axis_tlast,
    output wire         s_axis_tready,

    output wire         avail,
    input  wire         pop,
    input  wire         pop_last,
    output reg  [255:0] beat,
    output reg          framing
);

    wire [255:0] data [0:1];
    wire         last [0:1];
    reg          write_ptr;
    reg          read_ptr;
    reg  [1:0]   count;

    // no handshake while the port is in reset
    assign s_axis_tready = !count[1] && core_rst_n;
    assign avail = (count != 2'd0);

    // the reset clears every count on the same edge, so it need not gate the push
    wire push = s_axis_tvalid && !count[1];

    // two-entry skid buffer
    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : slot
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
                beat_data <= s_axis_tdata;
                beat_last <= s_axis_tlast;
            end

            assign data[e] = beat_data;
            assign last[e] = beat_last;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            write_ptr <= 1'b0;
            read_ptr <= 1'b0;
            count <= 2'd0;
        end else begin
            if (push)
                write_ptr <= !write_ptr;
            if (pop)
                read_ptr <= !read_ptr;
            if (push && !pop)
                count <= count + 2'd1;
            else if (pop && !push)
                count <= count - 2'd1;
        end
    end

    // ingress data register, loaded as the word is issued
    wire beat_clk;

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk)
        beat <= data[read_ptr];

    always @(posedge clk) begin
        if (rst)
            framing <= 1'b0;
        else
            framing <= pop && (last[read_ptr] != pop_last);
    end

endmodule
