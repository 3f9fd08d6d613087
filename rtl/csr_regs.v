module csr_regs (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        csr_clk,
    input  wire        csr_rst_n,
    input  wire        csr_core_rst_n,
    input  wire        csr_req,
    input  wire        csr_write,
    input  wire [11:0] csr_addr,
    input  wire [31:0] csr_wdata,
    output wire        csr_ack,
    output reg  [31:0] csr_rdata,

    output reg         auto_gate,
    output reg  [3:0]  gate_off,
    output reg         bist_request,

    input  wire        queue_empty,
    input  wire        pipes_busy,
    input  wire [3:0]  gate_state,
    input  wire        op_started,
    input  wire        illegal_seen,
    input  wire [63:0] illegal_op,
    input  wire        framing,
    input  wire        bist_running,
    input  wire        bist_done,
    input  wire [15:0] bank_fail,
    input  wire [3:0]  buffer_fail,
    input  wire [3:0]  slice_timeout
);

    localparam [31:0] BLOCK_ID = 32'h5644_5350;

    // register port side, csr_clk
    reg  request;
    reg  ack_pending;
    reg  core_answer;
    wire answer;
    wire [31:0] read_data_core;

    sync_2ff #(
        .WIDTH (1)
    ) u_answer_sync (
        .clk      (csr_clk),
        .async_in (core_answer),
        .sync_out (answer)
    );

    // a request is registered only out of reset and once the previous answer has gone
    wire raise = csr_rst_n && !request && !ack_pending && csr_req && !answer;

    always @(posedge csr_clk) begin
        if (!csr_rst_n) begin
            request <= 1'b0;
            ack_pending <= 1'b0;
        end else begin
            if (raise)
                request <= 1'b1;
            else if (request && answer)
                request <= 1'b0;
            if (request && answer)
                ack_pending <= 1'b1;
            else if (ack_pending && !csr_req)
                ack_pending <= 1'b0;
        end
    end

    // no acknowledge while either domain is in reset
    assign csr_ack = ack_pending && csr_rst_n && csr_core_rst_n;

    wire rdata_clk;

    clock_gate u_rdata_gate (
        .clk         (csr_clk),
        .enable      ((request && answer) || !csr_rst_n),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    // The request's direction, word address and the data bits that the register map uses load on
    // the edge that registers the request and hold until the next one, so the core takes what the
    // master raised, even when csr_rst_n cuts the request while the core is taking it.
    reg [9:0] held_word;
    reg       held_write;
    reg [7:0] held_data;

    wire hold_clk;

    clock_gate u_hold_gate (
        .clk         (csr_clk),
        .enable      (raise),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        held_word <= csr_addr[11:2];
        held_write <= csr_write;
        held_data <= csr_wdata[7:0];
    end

    // the core holds its read data while its answer is up
    always @(posedge rdata_clk) begin
        if (!csr_rst_n)
            csr_rdata <= 32'd0;
        else
            csr_rdata <= read_data_core;
    end

    // core side
    wire request_sync;

    sync_2ff #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (clk),
        .async_in (request),
        .sync_out (request_sync)
    );

    reg taken;

    wire take = request_sync && !core_answer && !taken;
    wire perform = taken && !rst;

    always @(posedge clk) begin
        if (rst)
            taken <= 1'b0;
        else if (take)
            taken <= 1'b1;
        else if (perform)
            taken <= 1'b0;
    end

    // the answer has no reset and holds through a core reset, so a request
    // answered just before the reset is not performed again after it
    always @(posedge clk) begin
        if (!request_sync)
            core_answer <= 1'b0;
        else if (perform)
            core_answer <= 1'b1;
    end

    // the held request is stable from before the synchronized request rises until the core has
    // performed it, so the core takes its copy on that rise
    reg [9:0]  access_word;
    reg        access_write;
    reg [7:0]  access_data;

    wire take_clk;

    clock_gate u_take_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (take_clk)
    );

    always @(posedge take_clk) begin
        access_word <= held_word;
        access_write <= held_write;
        access_data <= held_data;
    end

    wire write_ctrl = perform && access_write && (access_word == 10'd1);
    wire write_status = perform && access_write && (access_word == 10'd2);
    wire write_bist = perform && access_write && (access_word == 10'd8);

    // ctrl
    always @(posedge clk) begin
        if (rst) begin
            auto_gate <= 1'b1;
            gate_off <= 4'd0;
        end else if (write_ctrl) begin
            auto_gate <= access_data[0];
            gate_off <= access_data[7:4];
        end
    end

    // status, setting wins over clearing
    reg illegal;
    reg framing_error;

    always @(posedge clk) begin
        if (rst) begin
            illegal <= 1'b0;
            framing_error <= 1'b0;
        end else begin
            illegal <= illegal_seen || (illegal && !(write_status && access_data[0]));
            framing_error <= framing || (framing_error && !(write_status && access_data[1]));
        end
    end

    // first illegal operation
    reg [63:0] error_op;

    wire error_clk;

    clock_gate u_error_gate (
        .clk         (clk),
        .enable      ((illegal_seen && !illegal) || rst),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    always @(posedge error_clk) begin
        if (rst)
            error_op <= 64'd0;
        else
            error_op <= illegal_op;
    end

    // operations started
    reg [31:0] op_count;

    wire count_clk;

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (op_started || rst),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (rst)
            op_count <= 32'd0;
        else
            op_count <= op_count + 32'd1;
    end

    always @(posedge clk) begin
        if (rst)
            bist_request <= 1'b0;
        else
            bist_request <= write_bist && access_data[0];
    end

    // read data
    wire busy = !queue_empty || pipes_busy || bist_running;
    wire bist_fail = (|bank_fail) || (|buffer_fail);

    reg [31:0] read_value;

    always @(*) begin
        case (access_word)
            10'd0:   read_value = BLOCK_ID;
            10'd1:   read_value = {24'd0, gate_off, 3'd0, auto_gate};
            10'd2:   read_value = {28'd0, queue_empty, busy, framing_error, illegal};
            10'd3:   read_value = error_op[31:0];
            10'd4:   read_value = error_op[63:32];
            10'd5:   read_value = {28'd0, gate_state};
            10'd6:   read_value = op_count;
            10'd9:   read_value = {4'd0, slice_timeout, buffer_fail, bank_fail, 1'b0, bist_fail, bist_done, bist_running};
            default: read_value = 32'd0;
        endcase
    end

    reg [31:0] read_data;

    wire read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (perform),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk)
        read_data <= access_write ? 32'd0 : read_value;

    assign read_data_core = read_data;

endmodule
