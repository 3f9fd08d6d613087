module op_queue (
    input  wire        clk,
    input  wire        rst,
    input  wire        core_rst_n,
    input  wire        scan_en,

    input  wire        op_valid,
    input  wire [63:0] op_data,
    output wire        op_ready,

    output wire        head_valid,
    output wire [63:0] head_op,
    output wire [16:0] head_info,
    output wire        second_valid,
    output wire [63:0] second_op,
    output wire [16:0] second_info,
    input  wire        pop,
    output wire        empty,
    output reg  [3:0]  queued_slices
);

    localparam DEPTH = 16;

    // entry 0 is the head, and the entries move down one place as it starts
    wire [80:0] entry [0:DEPTH];
    reg  [4:0]  count;

    assign entry[DEPTH] = 81'd0;

    // no handshake while the port is in reset
    assign op_ready = !count[4] && core_rst_n;
    assign empty = (count == 5'd0);

    // the reset clears the count on the same edge, so it need not gate the push
    wire push = op_valid && !count[4];

    // decoded on the way in, off the dispatcher's critical path
    wire [16:0] op_info;

    op_predecode u_predecode (
        .op   (op_data),
        .info (op_info)
    );

    wire [4:0] count_up = count + 5'd1;
    wire [4:0] count_down = count - 5'd1;

    // the pop arrives late, so it only picks between the two ready enables of an entry;
    // the slot that takes a new operation is either the last one or the one after it
    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : slot
            reg  [80:0] value;
            wire        load_popped = (count > e + 1) || (push && (count == e + 1));
            wire        load_held = push && (count == e);
            wire        take_new = (count == e) || (count == e + 1);
            wire        gated_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (pop ? load_popped : load_held),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk)
                value <= take_new ? {op_info, op_data} : entry[e + 1];

            assign entry[e] = value;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            count <= 5'd0;
        else if (push && !pop)
            count <= count_up;
        else if (pop && !push)
            count <= count_down;
    end

    // slices that queued operations will need, so their clocks start early
    integer q;

    always @(*) begin
        queued_slices = 4'd0;
        for (q = 0; q < DEPTH; q = q + 1) begin
            if (count > q[4:0] && entry[q][66])
                queued_slices = queued_slices | entry[q][60:57];
        end
    end

    assign head_valid = (count != 5'd0);
    assign head_op = entry[0][63:0];
    assign head_info = entry[0][80:64];
    assign second_valid = (count > 5'd1);
    assign second_op = entry[1][63:0];
    assign second_info = entry[1][80:64];

endmodule
