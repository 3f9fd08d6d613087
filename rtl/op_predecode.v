module op_predecode (
    input  wire [63:0] op,
    output wire [16:0] info
);

    localparam [2:0] KIND_FMA     = 3'd1;
    localparam [2:0] KIND_LOAD    = 3'd2;
    localparam [2:0] KIND_STORE   = 3'd3;
    localparam [2:0] KIND_BUF_IN  = 3'd4;
    localparam [2:0] KIND_BUF_OUT = 3'd5;

    wire [2:0] kind = op[63:61];
    wire [3:0] mask = op[60:57];
    wire [4:0] vd = op[4:0];
    wire [4:0] va = op[9:5];
    wire [4:0] vb = op[14:10];
    wire [4:0] vc = op[19:15];
    wire       zero_c = op[23];

    wire is_fma = (kind == KIND_FMA);
    wire is_load = (kind == KIND_LOAD);
    wire is_store = (kind == KIND_STORE);
    wire is_transfer = is_load || is_store || (kind == KIND_BUF_IN) || (kind == KIND_BUF_OUT);
    wire uses_slices = is_fma || is_load || is_store;
    wire legal = (is_fma || is_transfer) && !(uses_slices && (mask == 4'd0));

    // a (db, dc) choice keeps the three sources of an fma on different banks in every cycle.
    // sources with one register number share a read and need the same skew.
    wire [5:0] fits;

    genvar choice;
    generate
        for (choice = 0; choice < 6; choice = choice + 1) begin : skew
            localparam [1:0] DB = (choice >= 3) ? 2'd1 : 2'd0;
            localparam [1:0] DC = (choice % 3 == 1) ? 2'd1 : (choice % 3 == 2) ? 2'd2 : 2'd0;

            wire [1:0] b_bank = vb[1:0] - DB;
            wire [1:0] c_bank = vc[1:0] - DC;
            wire       b_ok = (vb == va) ? (DB == 2'd0) : (b_bank != va[1:0]);
            wire       c_ok = ((vc == va) ? (DC == 2'd0) : (c_bank != va[1:0]))
                && ((vc == vb) ? (DC == DB) : (c_bank != b_bank));

            assign fits[choice] = b_ok && (zero_c || c_ok);
        end
    endgenerate

    assign info = {
        fits,
        is_load ? vd : va,
        !legal,
        legal && is_transfer,
        legal && is_fma,
        uses_slices,
        is_store,
        is_load
    };

endmodule
