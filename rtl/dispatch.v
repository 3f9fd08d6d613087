module dispatch (
    input  wire        clk,
    input  wire        rst,
    input  wire        core_rst_n,
    input  wire        scan_en,

    input  wire        head_valid,
    input  wire [63:0] head_op,
    input  wire [16:0] head_info,
    input  wire        second_valid,
    input  wire [63:0] second_op,
    input  wire [16:0] second_info,
    input  wire [3:0]  queued_slices,
    output wire        pop,

    input  wire        auto_gate,
    input  wire [3:0]  gate_off,

    input  wire        in_avail,
    output wire        in_pop,
    output wire        in_pop_last,
    input  wire        credit_return,

    input  wire        bist_request,
    input  wire        bist_finished,
    output wire        bist_accept,
    output reg         bist_go,
    output wire        bist_running,

    output reg         slice_rst_n,
    output reg  [3:0]  clk_en,

    output reg  [3:0]  iss_valid,
    output reg  [3:0]  iss_word,
    output reg  [4:0]  iss_va,
    output reg  [4:0]  iss_vb,
    output reg  [4:0]  iss_vc,
    output reg  [4:0]  iss_vd,
    output reg         iss_db,
    output reg  [1:0]  iss_dc,
    output reg         iss_conj_a,
    output reg         iss_conj_b,
    output reg         iss_neg,
    output reg         iss_zero_c,
    output reg  [3:0]  iss_fwd,

    output reg  [3:0]  ld_valid,
    output reg  [4:0]  ld_vd,
    output reg  [3:0]  ld_word,
    output reg         ld_from_buf,

    output reg  [3:0]  rd_valid,
    output reg  [4:0]  rd_vs,
    output reg  [3:0]  rd_word,

    output reg         buf_rd_valid,
    output reg         buf_in_valid,
    output reg  [8:0]  buf_addr,

    output reg         egress_valid,
    output reg         egress_to_buffer,
    output reg         egress_last,
    output reg         egress_from_buf,
    output reg  [8:0]  egress_addr,

    output wire        pipes_busy,
    output reg         op_started,
    output reg         illegal_seen,
    output reg  [63:0] illegal_op
);

    localparam [2:0] KIND_LOAD    = 3'd2;
    localparam [2:0] KIND_STORE   = 3'd3;
    localparam [2:0] KIND_BUF_IN  = 3'd4;
    localparam [2:0] KIND_BUF_OUT = 3'd5;

    localparam [1:0] BIST_IDLE  = 2'd0;
    localparam [1:0] BIST_DRAIN = 2'd1;
    localparam [1:0] BIST_CLOCK = 2'd2;
    localparam [1:0] BIST_RUN   = 2'd3;

    // slice clocks stop 16 cycles after the last word for the slice left
    localparam [4:0] IDLE_LIMIT = 5'd14;

    function [3:0] bank_bit;
        input [1:0] bank;
        bank_bit = 4'b0001 << bank;
    endfunction

    // head fields
    wire [2:0] kind = head_op[63:61];
    wire [3:0] mask = head_op[60:57];
    wire [3:0] len = head_op[56:53];
    wire [4:0] vd = head_op[4:0];
    wire [4:0] va = head_op[9:5];
    wire [4:0] vb = head_op[14:10];
    wire [4:0] vc = head_op[19:15];
    wire       conj_a = head_op[20];
    wire       conj_b = head_op[21];
    wire       neg = head_op[22];
    wire       zero_c = head_op[23];
    wire       use_buf = head_op[24];
    wire [8:0] addr = head_op[40:32];

    // decoded as the operation entered the queue
    wire       is_load = head_info[0];
    wire       is_store = head_info[1];
    wire       uses_slices = head_info[2];
    wire       legal_fma = head_info[3];
    wire       legal_transfer = head_info[4];
    wire       illegal = head_info[5];
    wire [4:0] head_reg = head_info[10:6];
    wire [5:0] head_fits = head_info[16:11];

    // compute pipe state
    reg        compute_busy;
    reg [3:0]  compute_word;
    reg [3:0]  compute_last;
    reg [4:0]  compute_va;
    reg [4:0]  compute_vb;
    reg [4:0]  compute_vc;
    reg [4:0]  compute_vd;
    reg        compute_db;
    reg [1:0]  compute_dc;
    reg        compute_conj_a;
    reg        compute_conj_b;
    reg        compute_neg;
    reg        compute_zero_c;
    reg [3:0]  compute_mask;
    reg [3:0]  compute_quiet;

    // transfer pipe state
    reg        transfer_busy;
    reg [2:0]  transfer_kind;
    reg        transfer_buf;
    reg [4:0]  transfer_reg;
    reg [3:0]  transfer_mask;
    reg [3:0]  transfer_last;
    reg [3:0]  transfer_word;
    reg [8:0]  transfer_addr;
    reg [3:0]  transfer_quiet;
    reg        transfer_writes;
    reg        transfer_reads;

    // fma words of the last nine cycles, age 1 issued on the last edge
    reg        history_valid [1:9];
    wire [4:0] history_vd [1:9];
    wire [3:0] history_word [1:9];
    wire [3:0] history_mask [1:9];
    wire [4:0] history_va [1:9];
    wire [4:0] history_vb [1:9];
    wire [4:0] history_vc [1:9];
    wire       history_zero_c [1:9];

    // skewed b and c reads of words already issued, one and two cycles on
    reg [3:0]  read_busy_next;
    reg [3:0]  read_busy_later;

    reg        fma_ready;
    reg        start_db;
    reg [1:0]  start_dc;
    reg        transfer_clear;
    reg [3:0]  credits;
    reg [1:0]  bist_state;
    reg [3:0]  clk_en_last;

    wire [3:0] clk_ready = clk_en & clk_en_last;
    wire       slices_ready = ((clk_ready | ~mask) == 4'hf);
    wire       hold = (bist_state != BIST_IDLE);

    // starts from the queue head
    wire start_fma = head_valid && fma_ready && !hold && !compute_busy && slices_ready;

    wire start_transfer = head_valid && legal_transfer && !hold && !transfer_busy
        && (transfer_quiet >= 4'd8) && (slices_ready || !uses_slices) && transfer_clear;

    wire drop = head_valid && illegal && !hold;

    assign pop = start_fma || start_transfer || drop;

    // fma word of this cycle
    wire       issue_fma = compute_busy || start_fma;
    wire [3:0] word_now = compute_busy ? compute_word : 4'd0;
    wire [4:0] va_now = compute_busy ? compute_va : va;
    wire [4:0] vb_now = compute_busy ? compute_vb : vb;
    wire [4:0] vc_now = compute_busy ? compute_vc : vc;
    wire [4:0] vd_now = compute_busy ? compute_vd : vd;
    wire       db_now = compute_busy ? compute_db : start_db;
    wire [1:0] dc_now = compute_busy ? compute_dc : start_dc;
    wire       zero_c_now = compute_busy ? compute_zero_c : zero_c;
    wire [3:0] mask_now = compute_busy ? compute_mask : mask;

    // addend forwarded where the producer of this word issued six cycles ago
    wire [3:0] fwd_now = (!zero_c_now && history_valid[6] && history_vd[6] == vc_now
                          && history_word[6] == word_now) ? (history_mask[6] & mask_now) : 4'd0;

    // bank reads of fma words
    wire [1:0] bank_now_a = va_now[1:0] + word_now[1:0];
    wire [1:0] bank_now_b = vb_now[1:0] + word_now[1:0];
    wire [1:0] bank_now_c = vc_now[1:0] + word_now[1:0];

    wire [3:0] read_busy_now = read_busy_next
        | (issue_fma ? bank_bit(bank_now_a) : 4'd0)
        | ((issue_fma && !db_now) ? bank_bit(bank_now_b) : 4'd0)
        | ((issue_fma && !zero_c_now && dc_now == 2'd0) ? bank_bit(bank_now_c) : 4'd0);

    wire [3:0] read_busy_next_in = read_busy_later
        | ((issue_fma && db_now) ? bank_bit(bank_now_b) : 4'd0)
        | ((issue_fma && !zero_c_now && dc_now == 2'd1) ? bank_bit(bank_now_c) : 4'd0);

    wire [3:0] read_busy_later_in = (issue_fma && !zero_c_now && dc_now == 2'd2)
        ? bank_bit(bank_now_c) : 4'd0;

    always @(posedge clk) begin
        if (rst) begin
            read_busy_next <= 4'd0;
            read_busy_later <= 4'd0;
        end else begin
            read_busy_next <= read_busy_next_in;
            read_busy_later <= read_busy_later_in;
        end
    end

    // bank writes of fma words, nine and seven cycles old, against stream and buffer loads
    wire [3:0] write_busy_stream = history_valid[9]
        ? bank_bit(history_vd[9][1:0] + history_word[9][1:0]) : 4'd0;
    wire [3:0] write_busy_buffer = history_valid[7]
        ? bank_bit(history_vd[7][1:0] + history_word[7][1:0]) : 4'd0;

    // transfer word of this cycle, never before the fma words it would meet
    wire transfer_load = (transfer_kind == KIND_LOAD);
    wire transfer_store = (transfer_kind == KIND_STORE);
    wire [1:0] transfer_bank = transfer_reg[1:0] + transfer_word[1:0];
    wire have_credit = (credits != 4'd0);

    reg word_ready;

    always @(*) begin
        case (transfer_kind)
            KIND_LOAD:    word_ready = transfer_buf ? !write_busy_buffer[transfer_bank]
                                                    : (in_avail && !write_busy_stream[transfer_bank]);
            KIND_STORE:   word_ready = !read_busy_now[transfer_bank] && (transfer_buf || have_credit);
            KIND_BUF_IN:  word_ready = in_avail;
            KIND_BUF_OUT: word_ready = have_credit;
            default:      word_ready = 1'b0;
        endcase
    end

    wire issue_transfer = transfer_busy && word_ready;
    wire transfer_end = (transfer_word == transfer_last);
    wire issue_load_stream = issue_transfer && transfer_load && !transfer_buf;
    wire issue_load_buffer = issue_transfer && transfer_load && transfer_buf;
    wire issue_store = issue_transfer && transfer_store;
    wire issue_buf_in = issue_transfer && (transfer_kind == KIND_BUF_IN);
    wire issue_buf_out = issue_transfer && (transfer_kind == KIND_BUF_OUT);
    wire spend = issue_buf_out || (issue_store && !transfer_buf);

    // the ingress beat leaves the skid buffer as its word is issued
    assign in_pop = issue_load_stream || issue_buf_in;
    assign in_pop_last = transfer_end;

    // a transfer starts only without a register in common with the fma still issuing and
    // the fma words of the last eight cycles. this is checked a cycle ahead, which holds
    // because words only leave that window while the head stays.
    reg transfer_conflict;
    integer j;

    always @(*) begin
        transfer_conflict = 1'b0;
        if (compute_busy) begin
            if (compute_vd == head_reg)
                transfer_conflict = 1'b1;
            if (is_load && (compute_va == head_reg || compute_vb == head_reg
                            || (!compute_zero_c && compute_vc == head_reg)))
                transfer_conflict = 1'b1;
        end
        for (j = 1; j <= 8; j = j + 1) begin
            if (history_valid[j]) begin
                if (history_vd[j] == head_reg)
                    transfer_conflict = 1'b1;
                if (is_load && (history_va[j] == head_reg || history_vb[j] == head_reg
                                || (!history_zero_c[j] && history_vc[j] == head_reg)))
                    transfer_conflict = 1'b1;
            end
        end
        if (!is_load && !is_store)
            transfer_conflict = 1'b0;
    end

    always @(posedge clk) begin
        if (rst)
            transfer_clear <= 1'b0;
        else
            transfer_clear <= head_valid && !pop && !transfer_conflict;
    end

    // an fma start is also decided a cycle ahead, from the state that the next edge leaves,
    // in which the history moves up one age behind the word issued now. the head is checked
    // for the case that it stays and the entry behind it for the case that the head leaves
    // now, so that fmas of one word can still follow each other in every cycle. each case
    // takes the word issued now from registers, to keep the start itself off these paths.
    wire       leave_fma = !compute_busy && legal_fma;

    wire [3:0] stay_first = read_busy_later
        | ((compute_busy && compute_db) ? bank_bit(compute_vb[1:0] + compute_word[1:0]) : 4'd0)
        | ((compute_busy && !compute_zero_c && compute_dc == 2'd1)
           ? bank_bit(compute_vc[1:0] + compute_word[1:0]) : 4'd0);
    wire [3:0] stay_second = (compute_busy && !compute_zero_c && compute_dc == 2'd2)
        ? bank_bit(compute_vc[1:0] + compute_word[1:0]) : 4'd0;

    wire [3:0] leave_first = stay_first
        | ((leave_fma && start_db) ? bank_bit(vb[1:0]) : 4'd0)
        | ((leave_fma && !zero_c && start_dc == 2'd1) ? bank_bit(vc[1:0]) : 4'd0);
    wire [3:0] leave_second = stay_second
        | ((leave_fma && !zero_c && start_dc == 2'd2) ? bank_bit(vc[1:0]) : 4'd0);

    wire [8:0]  stay_valid;
    wire [8:0]  leave_valid;
    wire [44:0] stay_vd;
    wire [44:0] leave_vd;
    wire [35:0] stay_word;
    wire [35:0] leave_word;
    wire [35:0] stay_mask;
    wire [35:0] leave_mask;

    assign stay_valid[0] = compute_busy;
    assign stay_vd[4:0] = compute_vd;
    assign stay_word[3:0] = compute_word;
    assign stay_mask[3:0] = compute_mask;
    assign leave_valid[0] = compute_busy || leave_fma;
    assign leave_vd[4:0] = compute_busy ? compute_vd : vd;
    assign leave_word[3:0] = compute_busy ? compute_word : 4'd0;
    assign leave_mask[3:0] = compute_busy ? compute_mask : mask;

    genvar a;
    generate
        for (a = 1; a < 9; a = a + 1) begin : ahead
            assign stay_valid[a] = history_valid[a];
            assign stay_vd[5*a +: 5] = history_vd[a];
            assign stay_word[4*a +: 4] = history_word[a];
            assign stay_mask[4*a +: 4] = history_mask[a];
            assign leave_valid[a] = history_valid[a];
            assign leave_vd[5*a +: 5] = history_vd[a];
            assign leave_word[4*a +: 4] = history_word[a];
            assign leave_mask[4*a +: 4] = history_mask[a];
        end
    endgenerate

    // a transfer at the head that leaves now is one that starts
    wire       stay_window = transfer_busy || (transfer_quiet < 4'd8);
    wire       leave_window = stay_window || legal_transfer;
    wire       leave_writes = legal_transfer ? is_load : transfer_writes;
    wire       leave_reads = legal_transfer ? is_store : transfer_reads;
    wire [4:0] leave_reg = legal_transfer ? head_reg : transfer_reg;

    wire       head_ready;
    wire       head_db;
    wire [1:0] head_dc;
    wire       second_ready;
    wire       second_db;
    wire [1:0] second_dc;

    fma_check u_head_check (
        .op              (head_op),
        .fits            (head_fits),
        .word_valid      (stay_valid),
        .word_vd         (stay_vd),
        .word_index      (stay_word),
        .word_mask       (stay_mask),
        .busy_first      (stay_first),
        .busy_second     (stay_second),
        .transfer_window (stay_window),
        .transfer_writes (transfer_writes),
        .transfer_reads  (transfer_reads),
        .transfer_reg    (transfer_reg),
        .ready           (head_ready),
        .db              (head_db),
        .dc              (head_dc)
    );

    fma_check u_second_check (
        .op              (second_op),
        .fits            (second_info[16:11]),
        .word_valid      (leave_valid),
        .word_vd         (leave_vd),
        .word_index      (leave_word),
        .word_mask       (leave_mask),
        .busy_first      (leave_first),
        .busy_second     (leave_second),
        .transfer_window (leave_window),
        .transfer_writes (leave_writes),
        .transfer_reads  (leave_reads),
        .transfer_reg    (leave_reg),
        .ready           (second_ready),
        .db              (second_db),
        .dc              (second_dc)
    );

    always @(posedge clk) begin
        if (rst)
            fma_ready <= 1'b0;
        else if (pop)
            fma_ready <= second_valid && second_info[3] && second_ready;
        else
            fma_ready <= head_valid && legal_fma && head_ready;
    end

    always @(posedge clk) begin
        start_db <= pop ? second_db : head_db;
        start_dc <= pop ? second_dc : head_dc;
    end

    // compute pipe
    always @(posedge clk) begin
        if (rst)
            compute_busy <= 1'b0;
        else if (start_fma)
            compute_busy <= (len != 4'd0);
        else if (compute_busy && compute_word == compute_last)
            compute_busy <= 1'b0;
    end

    wire compute_clk;

    clock_gate u_compute_gate (
        .clk         (clk),
        .enable      (start_fma),
        .test_enable (scan_en),
        .gated_clk   (compute_clk)
    );

    always @(posedge compute_clk) begin
        compute_last <= len;
        compute_va <= va;
        compute_vb <= vb;
        compute_vc <= vc;
        compute_vd <= vd;
        compute_db <= start_db;
        compute_dc <= start_dc;
        compute_conj_a <= conj_a;
        compute_conj_b <= conj_b;
        compute_neg <= neg;
        compute_zero_c <= zero_c;
        compute_mask <= mask;
    end

    wire word_clk;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (issue_fma),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk)
        compute_word <= word_now + 4'd1;

    always @(posedge clk) begin
        if (rst)
            compute_quiet <= 4'hf;
        else if (issue_fma)
            compute_quiet <= 4'd0;
        else if (compute_quiet != 4'hf)
            compute_quiet <= compute_quiet + 4'd1;
    end

    // history
    integer k;

    always @(posedge clk) begin
        if (rst) begin
            for (k = 1; k <= 9; k = k + 1)
                history_valid[k] <= 1'b0;
        end else begin
            history_valid[1] <= issue_fma;
            for (k = 2; k <= 9; k = k + 1)
                history_valid[k] <= history_valid[k - 1];
        end
    end

    genvar g;
    generate
        for (g = 1; g <= 9; g = g + 1) begin : history
            reg [4:0] entry_vd;
            reg [3:0] entry_word;
            reg [3:0] entry_mask;
            reg [4:0] entry_va;
            reg [4:0] entry_vb;
            reg [4:0] entry_vc;
            reg       entry_zero_c;
            wire      gated_clk;

            if (g == 1) begin : first
                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (issue_fma),
                    .test_enable (scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    entry_vd <= vd_now;
                    entry_word <= word_now;
                    entry_mask <= mask_now;
                    entry_va <= va_now;
                    entry_vb <= vb_now;
                    entry_vc <= vc_now;
                    entry_zero_c <= zero_c_now;
                end
            end else begin : shift
                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (history_valid[g - 1]),
                    .test_enable (scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    entry_vd <= history_vd[g - 1];
                    entry_word <= history_word[g - 1];
                    entry_mask <= history_mask[g - 1];
                    entry_va <= history_va[g - 1];
                    entry_vb <= history_vb[g - 1];
                    entry_vc <= history_vc[g - 1];
                    entry_zero_c <= history_zero_c[g - 1];
                end
            end

            assign history_vd[g] = entry_vd;
            assign history_word[g] = entry_word;
            assign history_mask[g] = entry_mask;
            assign history_va[g] = entry_va;
            assign history_vb[g] = entry_vb;
            assign history_vc[g] = entry_vc;
            assign history_zero_c[g] = entry_zero_c;
        end
    endgenerate

    // transfer pipe
    always @(posedge clk) begin
        if (rst)
            transfer_busy <= 1'b0;
        else if (start_transfer)
            transfer_busy <= 1'b1;
        else if (issue_transfer && transfer_end)
            transfer_busy <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst) begin
            transfer_kind <= 3'd0;
            transfer_writes <= 1'b0;
            transfer_reads <= 1'b0;
        end else if (start_transfer) begin
            transfer_kind <= kind;
            transfer_writes <= is_load;
            transfer_reads <= is_store;
        end
    end

    wire transfer_clk;

    clock_gate u_transfer_gate (
        .clk         (clk),
        .enable      (start_transfer),
        .test_enable (scan_en),
        .gated_clk   (transfer_clk)
    );

    always @(posedge transfer_clk) begin
        transfer_buf <= use_buf;
        transfer_reg <= head_reg;
        transfer_mask <= mask;
        transfer_last <= len;
    end

    wire position_clk;

    clock_gate u_position_gate (
        .clk         (clk),
        .enable      (start_transfer || issue_transfer),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    always @(posedge position_clk) begin
        transfer_word <= start_transfer ? 4'd0 : transfer_word + 4'd1;
        transfer_addr <= start_transfer ? addr : transfer_addr + 9'd1;
    end

    always @(posedge clk) begin
        if (rst)
            transfer_quiet <= 4'hf;
        else if (issue_transfer)
            transfer_quiet <= 4'd0;
        else if (transfer_quiet != 4'hf)
            transfer_quiet <= transfer_quiet + 4'd1;
    end

    // egress credits
    always @(posedge clk) begin
        if (rst)
            credits <= 4'd12;
        else if (spend && !credit_return)
            credits <= credits - 4'd1;
        else if (credit_return && !spend)
            credits <= credits + 4'd1;
    end

    // fma word output register
    always @(posedge clk) begin
        if (rst)
            iss_valid <= 4'd0;
        else
            iss_valid <= issue_fma ? mask_now : 4'd0;
    end

    wire iss_clk;

    clock_gate u_iss_gate (
        .clk         (clk),
        .enable      (issue_fma),
        .test_enable (scan_en),
        .gated_clk   (iss_clk)
    );

    always @(posedge iss_clk) begin
        iss_word <= word_now;
        iss_va <= va_now;
        iss_vb <= vb_now;
        iss_vc <= vc_now;
        iss_vd <= vd_now;
        iss_db <= db_now;
        iss_dc <= dc_now;
        iss_conj_a <= compute_busy ? compute_conj_a : conj_a;
        iss_conj_b <= compute_busy ? compute_conj_b : conj_b;
        iss_neg <= compute_busy ? compute_neg : neg;
        iss_zero_c <= zero_c_now;
        iss_fwd <= fwd_now;
    end

    // a load from the buffer waits two cycles for its read data
    reg       load_delay_valid [0:1];
    reg [4:0] load_delay_vd [0:1];
    reg [3:0] load_delay_word [0:1];
    reg [3:0] load_delay_mask [0:1];

    always @(posedge clk) begin
        if (rst) begin
            load_delay_valid[0] <= 1'b0;
            load_delay_valid[1] <= 1'b0;
        end else begin
            load_delay_valid[0] <= issue_load_buffer;
            load_delay_valid[1] <= load_delay_valid[0];
        end
    end

    wire load_delay_clk;

    clock_gate u_load_delay_gate (
        .clk         (clk),
        .enable      (issue_load_buffer || load_delay_valid[0]),
        .test_enable (scan_en),
        .gated_clk   (load_delay_clk)
    );

    always @(posedge load_delay_clk) begin
        load_delay_vd[0] <= transfer_reg;
        load_delay_word[0] <= transfer_word;
        load_delay_mask[0] <= transfer_mask;
        load_delay_vd[1] <= load_delay_vd[0];
        load_delay_word[1] <= load_delay_word[0];
        load_delay_mask[1] <= load_delay_mask[0];
    end

    // load word output register
    always @(posedge clk) begin
        if (rst)
            ld_valid <= 4'd0;
        else if (issue_load_stream)
            ld_valid <= transfer_mask;
        else if (load_delay_valid[1])
            ld_valid <= load_delay_mask[1];
        else
            ld_valid <= 4'd0;
    end

    wire ld_clk;

    clock_gate u_ld_gate (
        .clk         (clk),
        .enable      (issue_load_stream || load_delay_valid[1]),
        .test_enable (scan_en),
        .gated_clk   (ld_clk)
    );

    always @(posedge ld_clk) begin
        ld_vd <= issue_load_stream ? transfer_reg : load_delay_vd[1];
        ld_word <= issue_load_stream ? transfer_word : load_delay_word[1];
    end

    always @(posedge clk) begin
        if (rst)
            ld_from_buf <= 1'b0;
        else if (issue_load_stream || load_delay_valid[1])
            ld_from_buf <= !issue_load_stream;
    end

    // store read output register
    always @(posedge clk) begin
        if (rst)
            rd_valid <= 4'd0;
        else
            rd_valid <= issue_store ? transfer_mask : 4'd0;
    end

    wire rd_clk;

    clock_gate u_rd_gate (
        .clk         (clk),
        .enable      (issue_store),
        .test_enable (scan_en),
        .gated_clk   (rd_clk)
    );

    always @(posedge rd_clk) begin
        rd_vs <= transfer_reg;
        rd_word <= transfer_word;
    end

    // buffer access output register
    always @(posedge clk) begin
        if (rst) begin
            buf_rd_valid <= 1'b0;
            buf_in_valid <= 1'b0;
        end else begin
            buf_rd_valid <= issue_buf_out || issue_load_buffer;
            buf_in_valid <= issue_buf_in;
        end
    end

    wire buf_clk;

    clock_gate u_buf_gate (
        .clk         (clk),
        .enable      (issue_buf_out || issue_load_buffer || issue_buf_in),
        .test_enable (scan_en),
        .gated_clk   (buf_clk)
    );

    always @(posedge buf_clk)
        buf_addr <= transfer_addr;

    // egress control, six stages behind a store read and three behind a buffer read
    reg       stage_valid [0:4];
    wire      stage_to_buffer [0:4];
    wire      stage_last [0:4];
    wire      stage_from_buf [0:4];
    wire [8:0] stage_addr [0:4];
    integer   n;

    always @(posedge clk) begin
        if (rst) begin
            for (n = 0; n <= 4; n = n + 1)
                stage_valid[n] <= 1'b0;
            egress_valid <= 1'b0;
        end else begin
            stage_valid[0] <= issue_store;
            stage_valid[1] <= stage_valid[0];
            stage_valid[2] <= stage_valid[1];
            stage_valid[3] <= stage_valid[2] || issue_buf_out;
            stage_valid[4] <= stage_valid[3];
            egress_valid <= stage_valid[4];
        end
    end

    generate
        for (g = 0; g <= 4; g = g + 1) begin : egress
            reg       entry_to_buffer;
            reg       entry_last;
            reg       entry_from_buf;
            reg [8:0] entry_addr;
            wire      gated_clk;

            if (g == 0) begin : store_entry
                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (issue_store),
                    .test_enable (scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    entry_to_buffer <= transfer_buf;
                    entry_last <= transfer_end;
                    entry_from_buf <= 1'b0;
                    entry_addr <= transfer_addr;
                end
            end else if (g == 3) begin : buffer_entry
                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (stage_valid[g - 1] || issue_buf_out),
                    .test_enable (scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    entry_to_buffer <= !issue_buf_out && stage_to_buffer[g - 1];
                    entry_last <= issue_buf_out ? transfer_end : stage_last[g - 1];
                    entry_from_buf <= issue_buf_out || stage_from_buf[g - 1];
                    entry_addr <= stage_addr[g - 1];
                end
            end else begin : shift
                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (stage_valid[g - 1]),
                    .test_enable (scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    entry_to_buffer <= stage_to_buffer[g - 1];
                    entry_last <= stage_last[g - 1];
                    entry_from_buf <= stage_from_buf[g - 1];
                    entry_addr <= stage_addr[g - 1];
                end
            end

            assign stage_to_buffer[g] = entry_to_buffer;
            assign stage_last[g] = entry_last;
            assign stage_from_buf[g] = entry_from_buf;
            assign stage_addr[g] = entry_addr;
        end
    endgenerate

    wire egress_clk;

    clock_gate u_egress_gate (
        .clk         (clk),
        .enable      (stage_valid[4]),
        .test_enable (scan_en),
        .gated_clk   (egress_clk)
    );

    always @(posedge egress_clk) begin
        egress_to_buffer <= stage_to_buffer[4];
        egress_last <= stage_last[4];
        egress_from_buf <= stage_from_buf[4];
        egress_addr <= stage_addr[4];
    end

    // bist ownership
    always @(posedge clk) begin
        if (rst) begin
            bist_state <= BIST_IDLE;
            bist_go <= 1'b0;
        end else begin
            bist_go <= 1'b0;
            case (bist_state)
                BIST_IDLE:
                    if (bist_request)
                        bist_state <= BIST_DRAIN;
                BIST_DRAIN:
                    if (!compute_busy && !transfer_busy
                        && compute_quiet == 4'hf && transfer_quiet == 4'hf)
                        bist_state <= BIST_CLOCK;
                BIST_CLOCK:
                    if (clk_ready == 4'hf) begin
                        bist_state <= BIST_RUN;
                        bist_go <= 1'b1;
                    end
                default:
                    if (bist_finished)
                        bist_state <= BIST_IDLE;
            endcase
        end
    end

    assign bist_accept = (bist_state == BIST_IDLE) && bist_request;
    assign bist_running = hold;

    // slice clock enables, raised for every queued operation
    reg [4:0] idle [0:3];
    reg [3:0] wanted;
    integer s;

    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            wanted[s] = queued_slices[s]
                || (compute_busy && compute_mask[s])
                || (transfer_busy && (transfer_load || transfer_store) && transfer_mask[s])
                || (load_delay_valid[0] && load_delay_mask[0][s])
                || (load_delay_valid[1] && load_delay_mask[1][s])
                || iss_valid[s] || ld_valid[s] || rd_valid[s];
        end
    end

    integer t;

    always @(posedge clk) begin
        for (t = 0; t < 4; t = t + 1) begin
            if (rst || wanted[t])
                idle[t] <= 5'd0;
            else if (idle[t] != IDLE_LIMIT)
                idle[t] <= idle[t] + 5'd1;
        end
    end

    // clocks run through a reset until the slices have drained
    integer u;

    always @(posedge clk) begin
        for (u = 0; u < 4; u = u + 1) begin
            if (rst)
                clk_en[u] <= 1'b1;
            else
                clk_en[u] <= !auto_gate || gate_off[u] || hold || wanted[u] || (idle[u] != IDLE_LIMIT);
        end
    end

    always @(posedge clk) begin
        if (rst)
            clk_en_last <= 4'hf;
        else
            clk_en_last <= clk_en;
    end

    // core reset, first of two stages to the slices
    always @(posedge clk)
        slice_rst_n <= core_rst_n;

    // status
    assign pipes_busy = compute_busy || transfer_busy
        || (compute_quiet < 4'd12) || (transfer_quiet < 4'd12);

    always @(posedge clk) begin
        if (rst) begin
            op_started <= 1'b0;
            illegal_seen <= 1'b0;
        end else begin
            op_started <= pop;
            illegal_seen <= drop;
        end
    end

    wire illegal_clk;

    clock_gate u_illegal_gate (
        .clk         (clk),
        .enable      (drop),
        .test_enable (scan_en),
        .gated_clk   (illegal_clk)
    );

    always @(posedge illegal_clk)
        illegal_op <= head_op;

endmodule
