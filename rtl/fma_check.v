module fma_check (
    input  wire [63:0] op,
    input  wire [5:0]  fits,

    input  wire [8:0]  word_valid,
    input  wire [44:0] word_vd,
    input  wire [35:0] word_index,
    input  wire [35:0] word_mask,
    input  wire [3:0]  busy_first,
    input  wire [3:0]  busy_second,

    input  wire        transfer_window,
    input  wire        transfer_writes,
    input  wire        transfer_reads,
    input  wire [4:0]  transfer_reg,

    output wire        ready,
    output reg         db,
    output reg  [1:0]  dc
);

    wire [3:0] mask = op[60:57];
    wire [3:0] len = op[56:53];
    wire [4:0] vd = op[4:0];
    wire [4:0] va = op[9:5];
    wire [4:0] vb = op[14:10];
    wire [4:0] vc = op[19:15];
    wire       zero_c = op[23];

    function [3:0] bank_bit;
        input [1:0] bank;
        bank_bit = 4'b0001 << bank;
    endfunction

    // dependences on fma words in flight, where entry i issued i + 1 cycles ahead of this
    // fma and the distance is that plus its word
    reg stall;
    integer i;

    always @(*) begin
        stall = 1'b0;
        for (i = 0; i < 9; i = i + 1) begin
            if (word_valid[i]
                && ((word_mask[4*i +: 4] & mask) != 4'd0)
                && (word_index[4*i +: 4] <= len)
                && ({1'b0, word_index[4*i +: 4]} < 5'd9 - i[4:0])) begin
                if (word_vd[5*i +: 5] == va || word_vd[5*i +: 5] == vb)
                    stall = 1'b1;
                if (!zero_c && word_vd[5*i +: 5] == vc
                    && ({1'b0, word_index[4*i +: 4]} != 5'd5 - i[4:0]))
                    stall = 1'b1;
            end
        end
    end

    // first and second cycle reads of each (db, dc) choice against the tail of the fma before
    reg [5:0] choice_ok;
    reg [3:0] first;
    reg [3:0] second;
    reg       try_db;
    reg [1:0] try_dc;
    integer   choice;

    always @(*) begin
        for (choice = 0; choice < 6; choice = choice + 1) begin
            try_db = (choice >= 3);
            try_dc = (choice % 3 == 1) ? 2'd1 : (choice % 3 == 2) ? 2'd2 : 2'd0;
            first = bank_bit(va[1:0]);
            second = (len != 4'd0) ? bank_bit(va[1:0] + 2'd1) : 4'd0;
            if (!try_db)
                first = first | bank_bit(vb[1:0]);
            if (try_db)
                second = second | bank_bit(vb[1:0]);
            else if (len != 4'd0)
                second = second | bank_bit(vb[1:0] + 2'd1);
            if (!zero_c && try_dc == 2'd0)
                first = first | bank_bit(vc[1:0]);
            if (!zero_c && try_dc == 2'd1)
                second = second | bank_bit(vc[1:0]);
            else if (!zero_c && try_dc == 2'd0 && len != 4'd0)
                second = second | bank_bit(vc[1:0] + 2'd1);
            choice_ok[choice] = fits[choice]
                && ((first & busy_first) == 4'd0)
                && ((second & busy_second) == 4'd0);
        end
    end

    always @(*) begin
        casez (choice_ok)
            6'b?????1: {db, dc} = 3'b0_00;
            6'b????10: {db, dc} = 3'b0_01;
            6'b???100: {db, dc} = 3'b0_10;
            6'b??1000: {db, dc} = 3'b1_00;
            6'b?10000: {db, dc} = 3'b1_01;
            default:   {db, dc} = 3'b1_10;
        endcase
    end

    // no register in common with a transfer in flight
    wire conflict = transfer_window
        && ((transfer_writes && (transfer_reg == va || transfer_reg == vb
                                 || (!zero_c && transfer_reg == vc) || transfer_reg == vd))
            || (transfer_reads && transfer_reg == vd));

    assign ready = !stall && (choice_ok != 6'd0) && !conflict;

endmodule
