module slice_tb;

    localparam CYCLES = 4096;
    localparam OPS = 128;
    localparam NEVER = -1000;

    localparam FMA = 1;
    localparam LOAD = 2;
    localparam STORE = 3;

    // slice ports
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        clk_en = 1'b1;
    logic        iss_valid = 1'b0;
    logic [3:0]  iss_word = 4'd0;
    logic [4:0]  iss_va = 5'd0;
    logic [4:0]  iss_vb = 5'd0;
    logic [4:0]  iss_vc = 5'd0;
    logic [4:0]  iss_vd = 5'd0;
    logic        iss_db = 1'b0;
    logic [1:0]  iss_dc = 2'd0;
    logic        iss_conj_a = 1'b0;
    logic        iss_conj_b = 1'b0;
    logic        iss_neg = 1'b0;
    logic        iss_zero_c = 1'b0;
    logic        iss_fwd = 1'b0;
    logic        ld_valid = 1'b0;
    logic [4:0]  ld_vd = 5'd0;
    logic [3:0]  ld_word = 4'd0;
    logic [63:0] ld_data = 64'd0;
    logic        rd_valid = 1'b0;
    logic [4:0]  rd_vs = 5'd0;
    logic [3:0]  rd_word = 4'd0;
    logic        bist_start = 1'b0;
    logic        scan_en = 1'b0;
    logic [11:0] scan_in = 12'd0;
    wire         st_valid;
    wire  [63:0] st_data;
    wire         bist_done;
    wire  [3:0]  bist_fail;
    wire  [11:0] scan_out;

    // expectation that travels with a store request
    logic        rd_check = 1'b0;
    logic [63:0] rd_expect = 64'd0;

    // the run ends when the clock stops
    bit running = 1'b1;

    initial begin
        while (running) begin
            #5 clk = ~clk;
        end
    end

    vdsp_slice dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .clk_en     (clk_en),
        .iss_valid  (iss_valid),
        .iss_word   (iss_word),
        .iss_va     (iss_va),
        .iss_vb     (iss_vb),
        .iss_vc     (iss_vc),
        .iss_vd     (iss_vd),
        .iss_db     (iss_db),
        .iss_dc     (iss_dc),
        .iss_conj_a (iss_conj_a),
        .iss_conj_b (iss_conj_b),
        .iss_neg    (iss_neg),
        .iss_zero_c (iss_zero_c),
        .iss_fwd    (iss_fwd),
        .ld_valid   (ld_valid),
        .ld_vd      (ld_vd),
        .ld_word    (ld_word),
        .ld_data    (ld_data),
        .rd_valid   (rd_valid),
        .rd_vs      (rd_vs),
        .rd_word    (rd_word),
        .st_valid   (st_valid),
        .st_data    (st_data),
        .bist_start (bist_start),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // reference lane, fed directly while the slice is idle
    logic        ref_rst_n = 1'b0;
    logic        ref_valid = 1'b0;
    logic [31:0] ref_a = 32'd0;
    logic [31:0] ref_b = 32'd0;
    logic        ref_neg = 1'b0;
    logic [31:0] ref_c = 32'd0;
    wire         ref_out_valid;
    wire  [31:0] ref_out_d;

    cfma_lane u_reference (
        .clk       (clk),
        .rst_n     (ref_rst_n),
        .scan_en   (1'b0),
        .in_valid  (ref_valid),
        .in_a      (ref_a),
        .in_b      (ref_b),
        .in_neg    (ref_neg),
        .in_c      (ref_c),
        .out_valid (ref_out_valid),
        .out_d     (ref_out_d)
    );

    // results
    int passed = 0;
    int failed = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    // random numbers, the same in every simulator
    logic [31:0] seed = 32'h2545_f491;

    function automatic logic [31:0] random32();
        seed = seed ^ (seed << 13);
        seed = seed ^ (seed >> 17);
        seed = seed ^ (seed << 5);
        return seed;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random32() % limit);
    endfunction

    // finite binary16 values of moderate size, some zeros
    function automatic logic [15:0] random_half();
        logic [31:0] bits;
        bits = random32();
        if (bits[31:27] == 5'd0)
            return {bits[0], 15'd0};
        return {bits[0], 5'd11 + {2'b00, bits[3:1]}, bits[13:4]};
    endfunction

    function automatic logic [63:0] random_word();
        logic [63:0] word;
        word[15:0] = random_half();
        word[31:16] = random_half();
        word[47:32] = random_half();
        word[63:48] = random_half();
        return word;
    endfunction

    // bank contents seen through the macro models
    function automatic logic [63:0] peek(input int bank, input int row);
        case (bank)
            0: return dut.u_bank_set.g_bank[0].u_rf.u_macro.mem[row];
            1: return dut.u_bank_set.g_bank[1].u_rf.u_macro.mem[row];
            2: return dut.u_bank_set.g_bank[2].u_rf.u_macro.mem[row];
            default: return dut.u_bank_set.g_bank[3].u_rf.u_macro.mem[row];
        endcase
    endfunction

    // one bank's read port with stuck bits, following the model's own read
    int          fault_bank = 0;
    logic [63:0] fault_mask = 64'd0;
    logic        fault_level = 1'b0;
    logic [63:0] fault_word;

    function automatic bit macro_read(input int bank);
        case (bank)
            0: return dut.u_bank_set.g_bank[0].u_rf.u_macro.ren_in;
            1: return dut.u_bank_set.g_bank[1].u_rf.u_macro.ren_in;
            2: return dut.u_bank_set.g_bank[2].u_rf.u_macro.ren_in;
            default: return dut.u_bank_set.g_bank[3].u_rf.u_macro.ren_in;
        endcase
    endfunction

    function automatic int macro_row(input int bank);
        case (bank)
            0: return int'(dut.u_bank_set.g_bank[0].u_rf.u_macro.raddr_in);
            1: return int'(dut.u_bank_set.g_bank[1].u_rf.u_macro.raddr_in);
            2: return int'(dut.u_bank_set.g_bank[2].u_rf.u_macro.raddr_in);
            default: return int'(dut.u_bank_set.g_bank[3].u_rf.u_macro.raddr_in);
        endcase
    endfunction

    always @(posedge dut.core_clk) begin
        if (macro_read(fault_bank))
            fault_word <= (peek(fault_bank, macro_row(fault_bank)) & ~fault_mask) | ({64{fault_level}} & fault_mask);
        else
            fault_word <= {64{1'bx}};
    end

    task automatic stick(input int bank, input int bit_index, input logic level);
        fault_bank = bank;
        fault_mask = 64'd1 << bit_index;
        fault_level = level;
        case (bank)
            0: force dut.u_bank_set.g_bank[0].u_rf.u_macro.rdata_out = fault_word;
            1: force dut.u_bank_set.g_bank[1].u_rf.u_macro.rdata_out = fault_word;
            2: force dut.u_bank_set.g_bank[2].u_rf.u_macro.rdata_out = fault_word;
            default: force dut.u_bank_set.g_bank[3].u_rf.u_macro.rdata_out = fault_word;
        endcase
    endtask

    task automatic unstick();
        release dut.u_bank_set.g_bank[0].u_rf.u_macro.rdata_out;
        release dut.u_bank_set.g_bank[1].u_rf.u_macro.rdata_out;
        release dut.u_bank_set.g_bank[2].u_rf.u_macro.rdata_out;
        release dut.u_bank_set.g_bank[3].u_rf.u_macro.rdata_out;
    endtask

    function automatic int bank_of(input int register, input int word);
        return (register + word) % 4;
    endfunction

    function automatic logic [6:0] row_of(input int register, input int word);
        return 7'(4 * register + word / 4);
    endfunction

    // register contents as the operations define them
    logic [63:0] shadow [32][16];
    bit          known [32][16];

    // operation list of one program
    int          op_count = 0;
    int          op_kind [OPS];
    int          op_len [OPS];
    int          op_vd [OPS];
    int          op_va [OPS];
    int          op_vb [OPS];
    int          op_vc [OPS];
    bit          op_conj_a [OPS];
    bit          op_conj_b [OPS];
    bit          op_neg [OPS];
    bit          op_zero_c [OPS];
    int          op_skew [OPS];
    logic [63:0] op_data [OPS][16];
    bit          op_known [OPS][16];

    task automatic add_fma(input int vd, input int va, input int vb, input int vc, input int len,
                           input bit conj_a, input bit conj_b, input bit neg, input bit zero_c,
                           input int skew);
        op_kind[op_count] = FMA;
        op_len[op_count] = len;
        op_vd[op_count] = vd;
        op_va[op_count] = va;
        op_vb[op_count] = vb;
        op_vc[op_count] = vc;
        op_conj_a[op_count] = conj_a;
        op_conj_b[op_count] = conj_b;
        op_neg[op_count] = neg;
        op_zero_c[op_count] = zero_c;
        op_skew[op_count] = skew;
        op_count = op_count + 1;
    endtask

    task automatic add_load(input int vd, input int len);
        op_kind[op_count] = LOAD;
        op_len[op_count] = len;
        op_vd[op_count] = vd;
        for (int word = 0; word < len; word++)
            op_data[op_count][word] = random_word();
        op_count = op_count + 1;
    endtask

    task automatic add_store(input int vs, input int len);
        op_kind[op_count] = STORE;
        op_len[op_count] = len;
        op_va[op_count] = vs;
        op_count = op_count + 1;
    endtask

    // expected values, computed in program order on the reference lane
    function automatic logic [31:0] element(input int register, input int word, input int lane);
        return shadow[register][word][32*lane +: 32];
    endfunction

    task automatic reference_fma(input int op);
        logic [31:0] result [32];
        int          count;
        int          got;
        int          cycle;
        int          word;
        int          lane;
        count = 2 * op_len[op];
        got = 0;
        cycle = 0;
        while (got < count) begin
            @(negedge clk);
            if (ref_out_valid) begin
                result[got] = ref_out_d;
                got = got + 1;
            end
            if (cycle < count) begin
                word = cycle / 2;
                lane = cycle % 2;
                ref_valid = 1'b1;
                ref_a = element(op_va[op], word, lane) ^ {op_conj_a[op], 31'd0};
                ref_b = element(op_vb[op], word, lane) ^ {op_conj_b[op], 31'd0};
                ref_neg = op_neg[op];
            end else begin
                ref_valid = 1'b0;
            end
            if (cycle >= 2 && cycle < count + 2) begin
                word = (cycle - 2) / 2;
                lane = (cycle - 2) % 2;
                ref_c = op_zero_c[op] ? 32'd0 : element(op_vc[op], word, lane);
            end
            cycle = cycle + 1;
            if (cycle > count + 40) begin
                check(1'b0, "reference lane gave no result");
                return;
            end
        end
        for (word = 0; word < op_len[op]; word++) begin
            known[op_vd[op]][word] = known[op_va[op]][word] && known[op_vb[op]][word]
                                     && (op_zero_c[op] || known[op_vc[op]][word]);
        end
        for (word = 0; word < op_len[op]; word++)
            shadow[op_vd[op]][word] = {result[2*word + 1], result[2*word]};
    endtask

    task automatic compute_expected();
        for (int op = 0; op < op_count; op++) begin
            case (op_kind[op])
                FMA: reference_fma(op);
                LOAD: begin
                    for (int word = 0; word < op_len[op]; word++) begin
                        shadow[op_vd[op]][word] = op_data[op][word];
                        known[op_vd[op]][word] = 1'b1;
                    end
                end
                default: begin
                    for (int word = 0; word < op_len[op]; word++) begin
                        op_data[op][word] = shadow[op_va[op]][word];
                        op_known[op][word] = known[op_va[op]][word];
                    end
                end
            endcase
        end
    endtask

    // cycle plan of one program
    typedef struct packed {
        logic       valid;
        logic [3:0] word;
        logic [4:0] va;
        logic [4:0] vb;
        logic [4:0] vc;
        logic [4:0] vd;
        logic       db;
        logic [1:0] dc;
        logic       conj_a;
        logic       conj_b;
        logic       neg;
        logic       zero_c;
        logic       fwd;
    } issue_t;

    typedef struct packed {
        logic        valid;
        logic [4:0]  vd;
        logic [3:0]  word;
        logic [63:0] data;
    } load_t;

    typedef struct packed {
        logic        valid;
        logic [4:0]  vs;
        logic [3:0]  word;
        logic        check;
        logic [63:0] expected;
    } read_t;

    issue_t     plan_iss [CYCLES];
    load_t      plan_ld [CYCLES];
    read_t      plan_rd [CYCLES];
    bit         taken_read [CYCLES][4];
    logic [6:0] taken_row [CYCLES][4];
    bit         taken_write [CYCLES][4];
    bit         fma_read [CYCLES];
    bit         fma_write [CYCLES];
    int         plan_length;

    // access history per word, in plan cycles
    int last_write [32][16];
    int last_read [32][16];
    bit writer_fma [32][16];
    int writer_issue [32][16];

    // coverage
    int skew_used [6];
    int overlapped = 0;
    int forwarded_words = 0;
    int shared_reads = 0;
    int store_beside_fma = 0;
    int load_beside_fma = 0;

    // requests of the operation being placed
    int         want_cycle [48];
    int         want_bank [48];
    logic [6:0] want_row [48];
    int         want_count;

    function automatic void want(input int cycle, input int register, input int word);
        want_cycle[want_count] = cycle;
        want_bank[want_count] = bank_of(register, word);
        want_row[want_count] = row_of(register, word);
        want_count = want_count + 1;
    endfunction

    function automatic bit source_ready(input int register, input int word, input int issue, input int read);
        if (writer_fma[register][word])
            return issue - writer_issue[register][word] >= 10;
        return read > last_write[register][word];
    endfunction

    function automatic bit fma_fits(input int op, input int start, input int db, input int dc,
                                    output logic [15:0] forward);
        int t;
        int distance;
        forward = 16'd0;
        want_count = 0;
        if (op_vb[op] == op_va[op] && db != 0)
            return 1'b0;
        if (!op_zero_c[op] && op_vc[op] == op_va[op] && dc != 0)
            return 1'b0;
        if (!op_zero_c[op] && op_vc[op] == op_vb[op] && dc != db)
            return 1'b0;
        if (start + op_len[op] + 12 >= CYCLES)
            return 1'b0;
        for (int word = 0; word < op_len[op]; word++) begin
            t = start + word;
            if (!source_ready(op_va[op], word, t, t))
                return 1'b0;
            if (!source_ready(op_vb[op], word, t, t + db))
                return 1'b0;
            want(t, op_va[op], word);
            want(t + db, op_vb[op], word);
            if (!op_zero_c[op]) begin
                if (writer_fma[op_vc[op]][word]) begin
                    distance = t - writer_issue[op_vc[op]][word];
                    if (distance == 6)
                        forward[word] = 1'b1;
                    else if (distance < 10)
                        return 1'b0;
                end else if (t + dc <= last_write[op_vc[op]][word]) begin
                    return 1'b0;
                end
                if (!forward[word])
                    want(t + dc, op_vc[op], word);
            end
            if (taken_write[t + 9][bank_of(op_vd[op], word)])
                return 1'b0;
            if (t + 9 <= last_write[op_vd[op]][word] || t + 9 < last_read[op_vd[op]][word])
                return 1'b0;
        end
        for (int k = 0; k < want_count; k++) begin
            if (taken_read[want_cycle[k]][want_bank[k]] && taken_row[want_cycle[k]][want_bank[k]] != want_row[k])
                return 1'b0;
            for (int j = 0; j < k; j++) begin
                if (want_cycle[j] == want_cycle[k] && want_bank[j] == want_bank[k] && want_row[j] != want_row[k])
                    return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic take_reads();
        for (int k = 0; k < want_count; k++) begin
            if (taken_read[want_cycle[k]][want_bank[k]])
                shared_reads = shared_reads + 1;
            taken_read[want_cycle[k]][want_bank[k]] = 1'b1;
            taken_row[want_cycle[k]][want_bank[k]] = want_row[k];
        end
    endtask

    task automatic note_read(input int register, input int word, input int cycle);
        if (cycle > last_read[register][word])
            last_read[register][word] = cycle;
    endtask

    task automatic place_fma(input int op, inout int floor, inout int next_issue,
                             inout int tail_end, output bit placed);
        logic [15:0] forward;
        int          start;
        int          choice;
        int          first;
        int          last;
        int          db;
        int          dc;
        int          t;
        bit          fits;
        placed = 1'b0;
        first = (op_skew[op] < 0) ? 0 : op_skew[op];
        last = (op_skew[op] < 0) ? 5 : op_skew[op];
        start = (floor > next_issue) ? floor : next_issue;
        fits = 1'b0;
        while (!fits && start < CYCLES - 40) begin
            for (choice = first; choice <= last && !fits; choice++) begin
                db = choice / 3;
                dc = choice % 3;
                fits = fma_fits(op, start, db, dc, forward);
            end
            if (!fits)
                start = start + 1;
        end
        if (!fits)
            return;
        choice = choice - 1;
        db = choice / 3;
        dc = choice % 3;
        void'(fma_fits(op, start, db, dc, forward));
        take_reads();
        if (start < tail_end)
            overlapped = overlapped + 1;
        skew_used[choice] = skew_used[choice] + 1;
        for (int word = 0; word < op_len[op]; word++) begin
            t = start + word;
            plan_iss[t] = '{1'b1, 4'(word), 5'(op_va[op]), 5'(op_vb[op]), 5'(op_vc[op]), 5'(op_vd[op]),
                            1'(db), 2'(dc), op_conj_a[op], op_conj_b[op], op_neg[op], op_zero_c[op],
                            forward[word]};
            fma_read[t] = 1'b1;
            fma_read[t + 1] = 1'b1;
            fma_read[t + 2] = 1'b1;
            fma_write[t + 9] = 1'b1;
            note_read(op_va[op], word, t);
            note_read(op_vb[op], word, t + db);
            if (!op_zero_c[op] && !forward[word])
                note_read(op_vc[op], word, t + dc);
            if (forward[word])
                forwarded_words = forwarded_words + 1;
        end
        for (int word = 0; word < op_len[op]; word++) begin
            t = start + word;
            taken_write[t + 9][bank_of(op_vd[op], word)] = 1'b1;
            last_write[op_vd[op]][word] = t + 9;
            writer_fma[op_vd[op]][word] = 1'b1;
            writer_issue[op_vd[op]][word] = t;
        end
        if (start + op_len[op] + 10 > plan_length)
            plan_length = start + op_len[op] + 10;
        floor = start;
        next_issue = start + op_len[op];
        tail_end = start + op_len[op] + ((db > dc) ? db : dc);
        placed = 1'b1;
    endtask

    task automatic place_load(input int op, inout int floor, inout int next_load);
        int x;
        int bank;
        x = (floor > next_load) ? floor : next_load;
        for (int word = 0; word < op_len[op]; word++) begin
            bank = bank_of(op_vd[op], word);
            while (x <= last_write[op_vd[op]][word] || x < last_read[op_vd[op]][word] || taken_write[x][bank])
                x = x + 1;
            if (word == 0)
                floor = x;
            plan_ld[x] = '{1'b1, 5'(op_vd[op]), 4'(word), op_data[op][word]};
            taken_write[x][bank] = 1'b1;
            last_write[op_vd[op]][word] = x;
            writer_fma[op_vd[op]][word] = 1'b0;
            if (fma_write[x] || fma_read[x])
                load_beside_fma = load_beside_fma + 1;
            x = x + 1;
        end
        next_load = x;
        if (x + 2 > plan_length)
            plan_length = x + 2;
    endtask

    task automatic place_store(input int op, inout int floor, inout int next_read);
        int         x;
        int         bank;
        logic [6:0] row;
        x = (floor > next_read) ? floor : next_read;
        for (int word = 0; word < op_len[op]; word++) begin
            bank = bank_of(op_va[op], word);
            row = row_of(op_va[op], word);
            while (x <= last_write[op_va[op]][word] || (taken_read[x][bank] && taken_row[x][bank] != row))
                x = x + 1;
            if (word == 0)
                floor = x;
            plan_rd[x] = '{1'b1, 5'(op_va[op]), 4'(word), op_known[op][word], op_data[op][word]};
            if (taken_read[x][bank])
                shared_reads = shared_reads + 1;
            taken_read[x][bank] = 1'b1;
            taken_row[x][bank] = row;
            note_read(op_va[op], word, x);
            if (fma_read[x])
                store_beside_fma = store_beside_fma + 1;
            x = x + 1;
        end
        next_read = x;
        if (x + 4 > plan_length)
            plan_length = x + 4;
    endtask

    task automatic make_plan();
        int floor;
        int next_issue;
        int next_load;
        int next_read;
        int tail_end;
        bit placed;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            plan_iss[cycle] = '0;
            plan_ld[cycle] = '0;
            plan_rd[cycle] = '0;
            fma_read[cycle] = 1'b0;
            fma_write[cycle] = 1'b0;
            for (int bank = 0; bank < 4; bank++) begin
                taken_read[cycle][bank] = 1'b0;
                taken_row[cycle][bank] = 7'd0;
                taken_write[cycle][bank] = 1'b0;
            end
        end
        for (int register = 0; register < 32; register++) begin
            for (int word = 0; word < 16; word++) begin
                last_write[register][word] = NEVER;
                last_read[register][word] = NEVER;
                writer_fma[register][word] = 1'b0;
                writer_issue[register][word] = NEVER;
            end
        end
        floor = 0;
        next_issue = 0;
        next_load = 0;
        next_read = 0;
        tail_end = 0;
        plan_length = 0;
        for (int op = 0; op < op_count; op++) begin
            case (op_kind[op])
                FMA: begin
                    place_fma(op, floor, next_issue, tail_end, placed);
                    check(placed, $sformatf("program op %0d has no legal start", op));
                end
                LOAD: place_load(op, floor, next_load);
                default: place_store(op, floor, next_read);
            endcase
        end
    endtask

    // port driver, with an optional clock stop and an optional reset
    int freeze_at = -1;
    int freeze_cycles = 0;
    int reset_at = -1;

    task automatic idle_ports();
        iss_valid = 1'b0;
        ld_valid = 1'b0;
        rd_valid = 1'b0;
        rd_check = 1'b0;
    endtask

    task automatic present(input int cycle);
        iss_valid = plan_iss[cycle].valid;
        iss_word = plan_iss[cycle].word;
        iss_va = plan_iss[cycle].va;
        iss_vb = plan_iss[cycle].vb;
        iss_vc = plan_iss[cycle].vc;
        iss_vd = plan_iss[cycle].vd;
        iss_db = plan_iss[cycle].db;
        iss_dc = plan_iss[cycle].dc;
        iss_conj_a = plan_iss[cycle].conj_a;
        iss_conj_b = plan_iss[cycle].conj_b;
        iss_neg = plan_iss[cycle].neg;
        iss_zero_c = plan_iss[cycle].zero_c;
        iss_fwd = plan_iss[cycle].fwd;
        ld_valid = plan_ld[cycle].valid;
        ld_vd = plan_ld[cycle].vd;
        ld_word = plan_ld[cycle].word;
        ld_data = plan_ld[cycle].data;
        rd_valid = plan_rd[cycle].valid;
        rd_vs = plan_rd[cycle].vs;
        rd_word = plan_rd[cycle].word;
        rd_check = plan_rd[cycle].check;
        rd_expect = plan_rd[cycle].expected;
    endtask

    logic [63:0] snapshot [4][128];

    task automatic take_snapshot();
        for (int bank = 0; bank < 4; bank++)
            for (int row = 0; row < 128; row++)
                snapshot[bank][row] = peek(bank, row);
    endtask

    function automatic bit snapshot_same();
        for (int bank = 0; bank < 4; bank++)
            for (int row = 0; row < 128; row++)
                if (snapshot[bank][row] !== peek(bank, row))
                    return 1'b0;
        return 1'b1;
    endfunction

    task automatic drive_plan();
        for (int cycle = 0; cycle < plan_length + 14; cycle++) begin
            @(negedge clk);
            if (cycle == reset_at) begin
                idle_ports();
                clk_en = 1'b0;
                rst_n = 1'b0;
                return;
            end
            if (cycle < plan_length)
                present(cycle);
            else
                idle_ports();
            if (cycle == freeze_at) begin
                clk_en = 1'b0;
                @(negedge clk);
                idle_ports();
                @(negedge clk);
                take_snapshot();
                // a store request while stopped is never sampled
                rd_valid = 1'b1;
                rd_vs = 5'd0;
                rd_word = 4'd0;
                rd_check = 1'b0;
                @(negedge clk);
                rd_valid = 1'b0;
                repeat (freeze_cycles) @(negedge clk);
                check(snapshot_same(), "bank contents changed while clk_en was low");
                clk_en = 1'b1;
            end
        end
        idle_ports();
    endtask

    task automatic run_program();
        compute_expected();
        make_plan();
        drive_plan();
        op_count = 0;
    endtask

    // store read monitor, in slice clock edges
    bit          pending_valid [16];
    bit          pending_check [16];
    logic [63:0] pending_data [16];
    int          slice_edge = 0;
    int          stores_seen = 0;

    initial begin
        for (int slot = 0; slot < 16; slot++)
            pending_valid[slot] = 1'b0;
    end

    always @(posedge dut.core_clk) begin
        int slot;
        slot = slice_edge % 16;
        if (dut.rst_n_q !== 1'b1) begin
        end else if (st_valid !== pending_valid[slot]) begin
            check(1'b0, $sformatf("st_valid is %b, expected %b", st_valid, pending_valid[slot]));
        end else if (st_valid && pending_check[slot]) begin
            check(st_data === pending_data[slot],
                  $sformatf("st_data %h, expected %h", st_data, pending_data[slot]));
            stores_seen = stores_seen + 1;
        end
        pending_valid[slot] = 1'b0;
        if (dut.rst_n_q !== 1'b1) begin
            for (int other = 0; other < 16; other++)
                pending_valid[other] = 1'b0;
        end else if (rd_valid) begin
            pending_valid[(slice_edge + 3) % 16] = 1'b1;
            pending_check[(slice_edge + 3) % 16] = rd_check;
            pending_data[(slice_edge + 3) % 16] = rd_expect;
        end
        slice_edge = slice_edge + 1;
    end

    // march order, seen on bank 0
    int bist_reads = 0;
    int bist_writes = 0;
    int bist_up = 0;
    int bist_down = 0;
    int bist_last_row = 0;

    always @(posedge dut.core_clk) begin
        if (dut.bist_active === 1'b1) begin
            if (dut.u_bank_set.g_bank[0].u_rf.u_macro.ren_in === 1'b1) begin
                if (bist_reads > 0 && int'(dut.u_bank_set.g_bank[0].u_rf.u_macro.raddr_in) == bist_last_row + 1)
                    bist_up = bist_up + 1;
                if (bist_reads > 0 && int'(dut.u_bank_set.g_bank[0].u_rf.u_macro.raddr_in) == bist_last_row - 1)
                    bist_down = bist_down + 1;
                bist_last_row = int'(dut.u_bank_set.g_bank[0].u_rf.u_macro.raddr_in);
                bist_reads = bist_reads + 1;
            end
            if (dut.u_bank_set.g_bank[0].u_rf.u_macro.wen_in === 1'b1)
                bist_writes = bist_writes + 1;
        end
    end

    // test steps
    task automatic reset_slice(input bit enable);
        @(negedge clk);
        idle_ports();
        clk_en = enable;
        rst_n = 1'b0;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
    endtask

    task automatic forget_all();
        for (int register = 0; register < 32; register++)
            for (int word = 0; word < 16; word++)
                known[register][word] = 1'b0;
    endtask

    task automatic run_bist(output int cycles);
        bist_reads = 0;
        bist_writes = 0;
        bist_up = 0;
        bist_down = 0;
        @(negedge clk);
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        repeat (2) @(negedge clk);
        check(bist_done === 1'b0, "bist_done not cleared by the start");
        cycles = 3;
        while (!bist_done && cycles < 2000) begin
            @(negedge clk);
            cycles = cycles + 1;
        end
        check(bist_done === 1'b1, "bist_done did not rise");
        forget_all();
    endtask

    task automatic test_bist();
        int cycles;
        run_bist(cycles);
        $display("bist ran %0d cycles", cycles);
        check(bist_reads == 640 && bist_writes == 640, $sformatf("bist made %0d reads and %0d writes", bist_reads, bist_writes));
        check(bist_up == 381 && bist_down == 254, $sformatf("bist stepped up %0d and down %0d times", bist_up, bist_down));
        check(bist_fail === 4'b0000, $sformatf("bist_fail %b on good banks", bist_fail));
        repeat (20) @(negedge clk);
        check(bist_done === 1'b1, "bist_done not held");
        check(bist_fail === 4'b0000, "bist_fail changed after done");

        // a stuck bit on one bank's read data
        stick(2, 17, 1'b1);
        run_bist(cycles);
        unstick();
        check(bist_fail === 4'b0100, $sformatf("bist_fail %b with bank 2 bit 17 stuck at 1", bist_fail));

        stick(1, 58, 1'b0);
        run_bist(cycles);
        unstick();
        check(bist_fail === 4'b0010, $sformatf("bist_fail %b with bank 1 bit 58 stuck at 0", bist_fail));

        run_bist(cycles);
        check(bist_fail === 4'b0000, $sformatf("bist_fail %b after the faults were removed", bist_fail));
    endtask

    task automatic test_reset_gated();
        // done and fail clear under a closed gate
        stick(0, 0, 1'b1);
        begin
            int cycles;
            run_bist(cycles);
        end
        unstick();
        check(bist_fail === 4'b0001, "bist_fail before the gated reset");
        @(negedge clk);
        clk_en = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        check(bist_done === 1'b0 && bist_fail === 4'b0000, "bist results survived a reset with clk_en low");
        clk_en = 1'b1;
        repeat (2) @(negedge clk);

        // bist stopped halfway by a gated reset
        @(negedge clk);
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        repeat (300) @(negedge clk);
        clk_en = 1'b0;
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        check(dut.u_bist.active === 1'b0, "bist still running after reset");
        clk_en = 1'b1;
        repeat (1000) @(negedge clk);
        check(bist_done === 1'b0, "bist finished after it was reset");
        forget_all();
    endtask

    task automatic load_all();
        for (int register = 0; register < 32; register++)
            add_load(register, 16);
        run_program();
    endtask

    task automatic store_all();
        for (int register = 0; register < 32; register++)
            add_store(register, 16);
        run_program();
    endtask

    task automatic check_mapping();
        bit same;
        for (int register = 0; register < 32; register++) begin
            same = 1'b1;
            for (int word = 0; word < 16; word++)
                if (peek(bank_of(register, word), int'(row_of(register, word))) !== shadow[register][word])
                    same = 1'b0;
            check(same, $sformatf("register %0d not at bank (v + w) mod 4, row 4v + w/4", register));
        end
    endtask

    // registers whose banks fit a skew choice, with an optional shared source
    task automatic pick_sources(input int db, input int dc, input int share,
                                output int va, output int vb, output int vc);
        bit ok;
        int tries;
        ok = 1'b0;
        tries = 0;
        while (!ok && tries < 1000) begin
            tries = tries + 1;
            va = random_below(32);
            vb = random_below(32);
            vc = random_below(32);
            case (share)
                1: vb = va;
                2: vc = va;
                3: vc = vb;
                4: begin
                    vb = va;
                    vc = va;
                end
                default: ;
            endcase
            ok = 1'b1;
            if (vb != va && ((vb - db) % 4 + 4) % 4 == va % 4)
                ok = 1'b0;
            if (vc != va && ((vc - dc) % 4 + 4) % 4 == va % 4)
                ok = 1'b0;
            if (vc != vb && ((vc - dc) % 4 + 4) % 4 == ((vb - db) % 4 + 4) % 4)
                ok = 1'b0;
            if (vb == va && db != 0)
                ok = 1'b0;
            if (vc == va && dc != 0)
                ok = 1'b0;
            if (vc == vb && dc != db)
                ok = 1'b0;
        end
        check(ok, $sformatf("no registers fit db=%0d dc=%0d with sharing %0d", db, dc, share));
    endtask

    task automatic random_fma(input int skew, input int share, input int len);
        int va;
        int vb;
        int vc;
        int db;
        int dc;
        int vd;
        logic [31:0] flags;
        db = skew / 3;
        dc = skew % 3;
        pick_sources(db, dc, share, va, vb, vc);
        vd = random_below(32);
        flags = random32();
        add_fma(vd, va, vb, vc, len, flags[0], flags[1], flags[2], flags[5:3] == 3'd0, skew);
    endtask

    task automatic test_skews();
        // every choice alone, then every pair back to back
        for (int skew = 0; skew < 6; skew++) begin
            random_fma(skew, 0, 16);
            run_program();
        end
        for (int first = 0; first < 6; first++) begin
            for (int second = 0; second < 6; second++) begin
                random_fma(first, 0, 1 + random_below(16));
                random_fma(second, 0, 1 + random_below(16));
            end
        end
        run_program();
        // shared sources
        random_fma(0, 1, 16);
        random_fma(1, 1, 16);
        random_fma(2, 1, 16);
        random_fma(0, 2, 16);
        random_fma(3, 2, 16);
        random_fma(0, 3, 16);
        random_fma(4, 3, 16);
        random_fma(0, 4, 16);
        random_fma(3, 2, 5);
        random_fma(1, 1, 7);
        run_program();
        store_all();
    endtask

    task automatic test_forwarding();
        // accumulation chains at distance 6, then a mix of lengths
        add_fma(20, 1, 2, 3, 6, 0, 0, 0, 0, -1);
        add_fma(21, 4, 5, 20, 6, 1, 0, 0, 0, -1);
        add_fma(21, 6, 7, 21, 6, 0, 1, 1, 0, -1);
        add_fma(22, 8, 9, 21, 6, 0, 0, 0, 0, -1);
        add_fma(22, 22, 10, 11, 6, 0, 0, 0, 0, -1);
        add_fma(23, 12, 13, 14, 3, 0, 0, 0, 0, -1);
        add_fma(24, 15, 16, 23, 16, 0, 0, 1, 0, -1);
        add_fma(25, 17, 18, 24, 8, 0, 0, 0, 0, -1);
        add_fma(26, 19, 27, 25, 12, 1, 1, 0, 0, -1);
        add_store(26, 12);
        add_store(21, 6);
        run_program();
        store_all();
    endtask

    task automatic random_program(input int ops, input int pool);
        int kind;
        int len;
        int base;
        int va;
        int vb;
        int vc;
        int vd;
        logic [31:0] flags;
        base = random_below(32 - pool);
        for (int op = 0; op < ops; op++) begin
            kind = random_below(10);
            len = (random_below(2) == 0) ? 1 + random_below(6) : 1 + random_below(16);
            if (kind < 7) begin
                va = base + random_below(pool);
                vb = base + random_below(pool);
                vc = base + random_below(pool);
                vd = base + random_below(pool);
                flags = random32();
                add_fma(vd, va, vb, vc, len, flags[0], flags[1], flags[2], flags[5:3] == 3'd0, -1);
            end else if (kind < 9) begin
                add_store(base + random_below(pool), len);
            end else begin
                add_load(base + random_below(pool), len);
            end
        end
        run_program();
    endtask

    task automatic test_clock_stop();
        add_fma(28, 1, 2, 3, 6, 0, 0, 0, 0, -1);
        add_fma(29, 4, 5, 28, 6, 0, 0, 0, 0, -1);
        add_fma(30, 6, 7, 8, 16, 0, 0, 0, 0, -1);
        freeze_at = 15;
        freeze_cycles = 20;
        run_program();
        freeze_at = -1;
        add_store(28, 6);
        add_store(29, 6);
        add_store(30, 16);
        run_program();
    endtask

    task automatic test_reset_in_flight();
        add_fma(31, 1, 2, 3, 16, 0, 0, 0, 0, -1);
        compute_expected();
        make_plan();
        op_count = 0;
        reset_at = 14;
        drive_plan();
        reset_at = -1;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        take_snapshot();
        check(dut.u_ctrl.s0_valid === 1'b0 && dut.u_ctrl.tail_valid === 5'd0,
              "pipeline valid bits not cleared by a reset with clk_en low");
        repeat (10) @(negedge clk);
        clk_en = 1'b1;
        repeat (30) @(negedge clk);
        check(snapshot_same(), "bank written after a reset with clk_en low");
        for (int word = 0; word < 16; word++)
            known[31][word] = 1'b0;
    endtask

    task automatic report_coverage();
        for (int skew = 0; skew < 6; skew++) begin
            $display("skew db=%0d dc=%0d: %0d operations", skew / 3, skew % 3, skew_used[skew]);
            check(skew_used[skew] > 0, $sformatf("skew db=%0d dc=%0d never used", skew / 3, skew % 3));
        end
        $display("overlapping starts %0d, forwarded words %0d, shared reads %0d", overlapped, forwarded_words, shared_reads);
        $display("stores beside an fma %0d, loads beside an fma %0d, store words checked %0d",
                 store_beside_fma, load_beside_fma, stores_seen);
        check(overlapped > 0, "no fma started inside the previous one's b and c reads");
        check(forwarded_words > 0, "no forwarded word");
        check(shared_reads > 0, "no shared read");
        check(store_beside_fma > 0, "no store beside an fma");
        check(load_beside_fma > 0, "no load beside an fma");
    endtask

    initial begin
        for (int skew = 0; skew < 6; skew++)
            skew_used[skew] = 0;
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        if (seed == 0)
            seed = 32'h2545_f491;
        forget_all();
        repeat (3) @(negedge clk);
        ref_rst_n = 1'b1;
        reset_slice(1'b1);
        check(scan_out === 12'd0, "scan_out not low");

        test_bist();
        test_reset_gated();

        load_all();
        check_mapping();
        store_all();

        test_skews();
        test_forwarding();

        load_all();
        for (int round = 0; round < 12; round++)
            random_program(40, 6 + random_below(6));
        store_all();

        test_clock_stop();
        test_reset_in_flight();
        load_all();
        store_all();

        report_coverage();
        $display("%0d passed, %0d failed", passed, failed);
        running = 1'b0;
    end

    initial begin
        int waited;
        waited = 0;
        while (running && waited < 2000) begin
            #10000;
            waited = waited + 1;
        end
        if (running) begin
            check(1'b0, "time limit");
            $display("%0d passed, %0d failed", passed, failed);
            running = 1'b0;
        end
    end

endmodule
