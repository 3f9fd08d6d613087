module vdsp_slice_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import vdsp_ref_pkg::*;

  localparam int RING = 64;
  localparam int PLANS = 64;
  localparam int RESET_HOLD = 32;
  localparam int RESET_ACTS = 2;
  localparam int DRAIN_GAP = 16;
  localparam int BIST_MIN = 768;
  localparam int BIST_MAX = 858;
  localparam int STUCK_LIMIT = 400;
  localparam int ANY = -1;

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

  // run settings and verdict
  real   period_ns = 1.01725;
  real   watchdog_ns = 0.0;
  string test_name = "";
  int    seed = 1;
  int    cycle = 0;
  int    errors = 0;
  string first_error = "";
  bit    judging = 1'b0;
  int    stores_compared = 0;

  task automatic finish_run();
    $display("%s: %0d cycles, %0d store words compared, %0d errors", test_name, cycle, stores_compared, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 10)
      $display("cycle %0d: %s", cycle, message);
    if (errors >= 10)
      finish_run();
  endtask

  // expected outputs
  bit        st_expect [RING];
  bit        st_known [RING];
  bit [63:0] st_word [RING];
  int        st_skip_to = 0;
  int        done_skip_to = 0;
  bit        done_level = 1'b0;
  bit        bist_running = 1'b0;
  int        done_fall_at = 0;
  int        bist_taken = 0;
  int        bist_first_took = 0;
  int        bist_completed = 0;
  int        done_seen = -100;

  // good banks never fail, and done holds its level outside a run
  task automatic check_bist();
    int took;
    if (bist_fail !== 4'd0)
      fail($sformatf("bist_fail is %b with good banks", bist_fail));
    if (cycle < done_skip_to)
      return;
    if (!bist_running || cycle < done_fall_at) begin
      if (bist_done !== done_level)
        fail($sformatf("bist_done is %b, expected %b", bist_done, done_level));
      return;
    end
    if (bist_done === 1'b1) begin
      took = cycle - bist_taken;
      bist_running = 1'b0;
      done_level = 1'b1;
      done_seen = cycle;
      bist_completed++;
      $display("bist done %0d cycles after the start was taken", took);
      if (took < BIST_MIN || took > BIST_MAX)
        fail($sformatf("bist took %0d cycles, outside %0d to %0d", took, BIST_MIN, BIST_MAX));
      if (bist_first_took == 0)
        bist_first_took = took;
      else if (took != bist_first_took)
        fail($sformatf("bist took %0d cycles, the first one %0d", took, bist_first_took));
    end
    else if (bist_done !== 1'b0)
      fail($sformatf("bist_done is %b while bist runs", bist_done));
    else if (cycle - bist_taken > BIST_MAX) begin
      fail($sformatf("bist_done still low %0d cycles after the start", cycle - bist_taken));
      bist_running = 1'b0;
    end
  endtask

  task automatic check_outputs();
    int slot = cycle % RING;
    bit want = st_expect[slot];
    st_expect[slot] = 1'b0;
    if (!judging)
      return;
    if (scan_out !== 12'd0)
      fail($sformatf("scan_out is %h while scan_en is low", scan_out));
    if (cycle >= st_skip_to) begin
      if (st_valid !== want)
        fail($sformatf("st_valid is %b, expected %b", st_valid, want));
      else if (want && st_known[slot]) begin
        if (st_data !== st_word[slot])
          fail($sformatf("st_data is %h, expected %h", st_data, st_word[slot]));
        stores_compared++;
      end
    end
    check_bist();
  endtask

  // bank port use by edge, counted from the cycle in which a word is presented
  bit [3:0] read_banks [RING];
  bit [3:0] write_banks [RING];
  bit [3:0] unread_c [RING];
  int       bank_reads [4];
  int       bank_writes [4];

  task automatic clear_rings();
    for (int slot = 0; slot < RING; slot++) begin
      read_banks[slot] = 4'd0;
      write_banks[slot] = 4'd0;
      unread_c[slot] = 4'd0;
      st_expect[slot] = 1'b0;
    end
  endtask

  // inputs change 10% into the cycle and outputs are judged at 90%
  task automatic tick();
    #(0.8 * period_ns);
    check_outputs();
    for (int bank = 0; bank < 4; bank++) begin
      bank_reads[bank] += read_banks[cycle % RING][bank];
      bank_writes[bank] += write_banks[cycle % RING][bank];
    end
    @(posedge clk);
    #(0.1 * period_ns);
    cycle++;
    read_banks[(cycle + 40) % RING] = 4'd0;
    write_banks[(cycle + 40) % RING] = 4'd0;
    unread_c[(cycle + 40) % RING] = 4'd0;
    scan_in = 12'(ref_model::noise_word());
  endtask

  // idle ports carry noise outside their valid bits
  task automatic idle_ports();
    bit [31:0] noise = ref_model::noise_word();
    iss_valid = 1'b0;
    ld_valid = 1'b0;
    rd_valid = 1'b0;
    bist_start = 1'b0;
    iss_word = noise[3:0];
    iss_va = noise[8:4];
    iss_vb = noise[13:9];
    iss_vc = noise[18:14];
    iss_vd = noise[23:19];
    iss_db = noise[24];
    iss_dc = noise[26:25];
    iss_conj_a = noise[27];
    iss_conj_b = noise[28];
    iss_neg = noise[29];
    iss_zero_c = noise[30];
    iss_fwd = noise[31];
    noise = ref_model::noise_word();
    ld_vd = noise[4:0];
    ld_word = noise[8:5];
    rd_vs = noise[13:9];
    rd_word = noise[17:14];
    ld_data[31:0] = ref_model::noise_word();
    ld_data[63:32] = ref_model::noise_word();
  endtask

  // word requests that a stopped clock must not take
  task automatic junk_ports();
    idle_ports();
    iss_valid = ref_model::noise_below(2) == 0;
    ld_valid = ref_model::noise_below(2) == 0;
    rd_valid = ref_model::noise_below(2) == 0;
  endtask

  // register contents by the operations' own order
  bit [63:0] shadow [REGS][WORDS];
  bit        known [REGS][WORDS];

  task automatic forget_all();
    for (int v = 0; v < REGS; v++)
      for (int w = 0; w < WORDS; w++)
        known[v][w] = 1'b0;
  endtask

  task automatic bist_clears_all();
    for (int v = 0; v < REGS; v++)
      for (int w = 0; w < WORDS; w++) begin
        shadow[v][w] = 64'd0;
        known[v][w] = 1'b1;
      end
  endtask

  // operand data
  function automatic bit [63:0] random_data();
    bit [63:0] word;
    for (int part = 0; part < 4; part++)
      word[16*part +: 16] = ref_model::random_half();
    return word;
  endfunction

  function automatic bit [15:0] moderate_half();
    bit [15:0] value = 16'(ref_model::random_word());
    value[14:10] = 5'(ref_model::random_range(11, 18));
    return value;
  endfunction

  function automatic bit [63:0] moderate_data();
    bit [63:0] word;
    for (int part = 0; part < 4; part++)
      word[16*part +: 16] = moderate_half();
    return word;
  endfunction

  // load data given word by word
  bit [63:0] plan_data [PLANS][WORDS];
  int        plan_next = 0;

  function automatic int new_plan();
    int plan = plan_next;
    plan_next = (plan_next + 1) % PLANS;
    return plan;
  endfunction

  function automatic bit [15:0] half_of(input bit sign, input int exponent, input int fraction);
    return {sign, 5'(exponent), 10'(fraction)};
  endfunction

  // a lane whose rounding turns on a product far below the guard bit
  function automatic bit corner_lane(input bit conj_a, input bit conj_b, input bit neg,
                                     output bit [31:0] a, output bit [31:0] b, output bit [31:0] c);
    int        exponent_c;
    int        exponent_x;
    int        exponent_y;
    int        exponent_tiny;
    int        fraction;
    int        sign;
    bit [31:0] plain;
    bit [31:0] exact;
    for (int attempt = 0; attempt < 64; attempt++) begin
      exponent_c = ref_model::random_range(9, 26);
      fraction = 2 * ref_model::random_range(1, 511);
      exponent_x = ref_model::random_range(12, exponent_c + 3);
      exponent_y = exponent_c + 4 - exponent_x;
      exponent_tiny = ref_model::random_range(1, exponent_x - 11);
      sign = ref_model::random_below(16);
      if (ref_model::random_percent(50)) begin
        // real part, where br ar is half an ulp of cr and ai br is the tiny term
        a[15:0] = half_of(sign[0], exponent_x, 0);
        a[31:16] = half_of(sign[1], exponent_tiny, ref_model::random_below(1024));
        b[15:0] = half_of(sign[2], exponent_y, 0);
        b[31:16] = {sign[3], 15'h0};
        c[15:0] = half_of(sign[1] ^ sign[2], exponent_c, fraction);
        c[31:16] = moderate_half();
        exact = ref_model::lane_fma(a, b, c, conj_a, conj_b, neg, 1'b0);
        plain = ref_model::lane_fma({16'h0, a[15:0]}, b, c, conj_a, conj_b, neg, 1'b0);
        if (plain[15:0] != exact[15:0])
          return 1'b1;
      end
      else begin
        // imaginary part, where ar bi is half an ulp of ci and br ar is the tiny term
        a[15:0] = half_of(sign[0], exponent_y, 0);
        a[31:16] = {sign[1], 15'h0};
        b[15:0] = half_of(sign[2], exponent_tiny, ref_model::random_below(1024));
        b[31:16] = half_of(sign[3], exponent_x, 0);
        c[15:0] = moderate_half();
        c[31:16] = half_of(sign[0] ^ sign[3], exponent_c, fraction);
        exact = ref_model::lane_fma(a, b, c, conj_a, conj_b, neg, 1'b0);
        plain = ref_model::lane_fma(a, {b[31:16], 16'h0}, c, conj_a, conj_b, neg, 1'b0);
        if (plain[31:16] != exact[31:16])
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // dispatcher model with in-order starts, a compute pipe and a transfer pipe
  typedef struct {
    bit [2:0] kind;
    int       words;
    int       vd;
    int       va;
    int       vb;
    int       vc;
    bit       conj_a;
    bit       conj_b;
    bit       neg;
    bit       zero_c;
    int       gap;
    int       choice;
    int       plan;
    bit       moderate;
  } op_t;

  typedef struct {
    int start;
    int words;
    int vd;
    int va;
    int vb;
    int vc;
    bit zero_c;
  } flight_t;

  op_t       queue [$];
  int        head_ready = 0;
  flight_t   history [$];
  bit        fma_busy = 1'b0;
  op_t       fma_op;
  int        fma_start = 0;
  int        fma_db = 0;
  int        fma_dc = 0;
  bit [15:0] fma_fwd = 16'd0;
  int        fma_end = -100;
  int        fma_first = -1;
  int        fma_last = -1;
  bit        xfer_busy = 1'b0;
  op_t       xfer_op;
  int        xfer_next = 0;
  int        xfer_last = -100;
  bit [63:0] xfer_data [WORDS];
  bit        xfer_known [WORDS];
  int        last_word = -100;
  int        last_access = -100;
  int        en_since = -100;
  int        ops_from = 0;
  int        last_start = 0;
  bit        first_fit = 1'b0;
  bit        hold_starts = 1'b0;
  bit        issued = 1'b0;
  bit        fresh_reset = 1'b0;

  // coverage
  int skew_used [6];
  int flag_used [4];
  int dependence [3][3][16];
  int fma_count = 0;
  int back_to_back = 0;
  int tail_overlap = 0;
  int forwarded_words = 0;
  int partial_forwards = 0;
  int shared_reads = 0;
  int stores_beside_fma = 0;
  int stores_on_unread_c = 0;
  int stores_waited = 0;
  int loads_beside_fma = 0;
  int loads_waited = 0;
  int clock_stops = 0;
  int store_after_fma = 0;
  int load_after_fma = 0;
  int fma_after_load = 0;
  int starts_after_reset = 0;
  int starts_after_enable = 0;
  int starts_after_bist = 0;
  int bist_after_reset = 0;
  int bist_after_done = 0;
  int bist_behind_work = 0;
  int corner_words = 0;

  task automatic clear_coverage();
    for (int c = 0; c < 6; c++)
      skew_used[c] = 0;
    for (int f = 0; f < 4; f++) begin
      flag_used[f] = 0;
      bank_reads[f] = 0;
      bank_writes[f] = 0;
    end
    for (int source = 0; source < 3; source++)
      for (int skew = 0; skew < 3; skew++)
        for (int distance = 0; distance < 16; distance++)
          dependence[source][skew][distance] = 0;
  endtask

  task automatic push_op(input op_t op);
    if (queue.size() == 0) begin
      head_ready = cycle + op.gap;
      last_start = cycle;
    end
    queue.push_back(op);
  endtask

  task automatic pop_op();
    void'(queue.pop_front());
    if (queue.size() > 0)
      head_ready = cycle + queue[0].gap;
    last_start = cycle;
  endtask

  function automatic bit reads_free(input op_t op, input int db, input int dc, input bit [15:0] fwd);
    for (int k = 0; k < op.words; k++) begin
      if (read_banks[(cycle + k + 2) % RING][(op.va + k) & 3])
        return 1'b0;
      if (read_banks[(cycle + k + 2 + db) % RING][(op.vb + k) & 3])
        return 1'b0;
      if (!op.zero_c && !fwd[k] && read_banks[(cycle + k + 2 + dc) % RING][(op.vc + k) & 3])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic start_fma(input op_t op, input int choice, input bit [15:0] fwd);
    int        db = choice / 3;
    int        dc = choice % 3;
    int        distance;
    bit [63:0] result;
    bit        defined;
    flight_t   entry;

    // coverage
    skew_used[choice]++;
    flag_used[0] += op.conj_a;
    flag_used[1] += op.conj_b;
    flag_used[2] += op.neg;
    flag_used[3] += op.zero_c;
    fma_count++;
    if (cycle == fma_end)
      back_to_back++;
    if (read_banks[(cycle + 2) % RING] != 0 || read_banks[(cycle + 3) % RING] != 0)
      tail_overlap++;
    if (op.vb == op.va || (!op.zero_c && (op.vc == op.va || op.vc == op.vb)))
      shared_reads++;
    foreach (history[i]) begin
      distance = cycle - history[i].start;
      if (distance >= 16)
        continue;
      if (history[i].vd == op.va)
        dependence[0][0][distance]++;
      if (history[i].vd == op.vb)
        dependence[1][db][distance]++;
      if (!op.zero_c && history[i].vd == op.vc)
        dependence[2][dc][distance]++;
    end
    if (fma_first < 0)
      fma_first = cycle;
    fma_last = cycle;

    // bank ports
    for (int k = 0; k < op.words; k++) begin
      read_banks[(cycle + k + 2) % RING][(op.va + k) & 3] = 1'b1;
      read_banks[(cycle + k + 2 + db) % RING][(op.vb + k) & 3] = 1'b1;
      if (!op.zero_c && !fwd[k])
        read_banks[(cycle + k + 2 + dc) % RING][(op.vc + k) & 3] = 1'b1;
      else if (fwd[k])
        unread_c[(cycle + k + 2 + dc) % RING][(op.vc + k) & 3] = 1'b1;
      write_banks[(cycle + k + 11) % RING][(op.vd + k) & 3] = 1'b1;
    end

    // effect in program order
    for (int k = 0; k < op.words; k++) begin
      result = ref_model::word_fma(shadow[op.va][k], shadow[op.vb][k], shadow[op.vc][k],
                                   op.conj_a, op.conj_b, op.neg, op.zero_c);
      defined = known[op.va][k] & known[op.vb][k] & (op.zero_c | known[op.vc][k]);
      shadow[op.vd][k] = result;
      known[op.vd][k] = defined;
    end

    entry.start = cycle;
    entry.words = op.words;
    entry.vd = op.vd;
    entry.va = op.va;
    entry.vb = op.vb;
    entry.vc = op.vc;
    entry.zero_c = op.zero_c;
    history.push_back(entry);
    while (history.size() > 16)
      void'(history.pop_front());

    fma_busy = 1'b1;
    fma_op = op;
    fma_start = cycle;
    fma_db = db;
    fma_dc = dc;
    fma_fwd = fwd;
    fma_end = cycle + op.words;
    pop_op();
  endtask

  task automatic try_fma();
    op_t       op = queue[0];
    bit [15:0] fwd = 16'd0;
    int        distance;
    int        fits [$];
    int        producer_words = 0;
    int        choice;

    // no side by side run with a transfer on a shared register
    if (xfer_busy) begin
      if (xfer_op.kind == KIND_LOAD && (xfer_op.vd == op.vd || xfer_op.vd == op.va || xfer_op.vd == op.vb ||
                                        (!op.zero_c && xfer_op.vd == op.vc)))
        return;
      if (xfer_op.kind == KIND_STORE && xfer_op.va == op.vd)
        return;
    end

    // dependence distances
    foreach (history[i]) begin
      distance = cycle - history[i].start;
      if (distance >= 10)
        continue;
      if (history[i].vd == op.va || history[i].vd == op.vb)
        return;
      if (!op.zero_c && history[i].vd == op.vc) begin
        if (distance != 6)
          return;
        producer_words = history[i].words;
        for (int k = 0; k < history[i].words; k++)
          fwd[k] = 1'b1;
      end
    end

    // read skews, forced, the dispatcher's first fit or another that fits
    for (int c = 0; c < 6; c++)
      if (ref_model::skews_fit(op.va, op.vb, op.vc, op.zero_c, c / 3, c % 3) && reads_free(op, c / 3, c % 3, fwd))
        fits.push_back(c);
    if (fits.size() == 0)
      return;
    if (op.choice >= 0) begin
      choice = ANY;
      foreach (fits[i])
        if (fits[i] == op.choice)
          choice = op.choice;
      if (choice == ANY)
        return;
    end
    else if (first_fit || ref_model::random_percent(40))
      choice = fits[0];
    else
      choice = fits[ref_model::random_below(fits.size())];

    if (fwd != 0) begin
      for (int k = 0; k < op.words; k++)
        forwarded_words += fwd[k];
      if (op.words > producer_words)
        partial_forwards++;
    end
    if (!xfer_busy && xfer_op.kind == KIND_LOAD && cycle == xfer_last + 1 &&
        (xfer_op.vd == op.va || xfer_op.vd == op.vb || (!op.zero_c && xfer_op.vd == op.vc)))
      fma_after_load++;
    start_fma(op, choice, fwd);
  endtask

  task automatic compute_step();
    int k;
    if (!fma_busy && !hold_starts && queue.size() > 0 && queue[0].kind == KIND_FMA && cycle >= head_ready)
      try_fma();
    if (!fma_busy)
      return;
    k = cycle - fma_start;
    iss_valid = 1'b1;
    iss_word = 4'(k);
    iss_va = 5'(fma_op.va);
    iss_vb = 5'(fma_op.vb);
    iss_vc = 5'(fma_op.vc);
    iss_vd = 5'(fma_op.vd);
    iss_db = 1'(fma_db);
    iss_dc = 2'(fma_dc);
    iss_conj_a = fma_op.conj_a;
    iss_conj_b = fma_op.conj_b;
    iss_neg = fma_op.neg;
    iss_zero_c = fma_op.zero_c;
    iss_fwd = fma_fwd[k];
    last_word = cycle;
    last_access = cycle + 11;
    issued = 1'b1;
    if (k == fma_op.words - 1)
      fma_busy = 1'b0;
  endtask

  task automatic try_transfer();
    op_t op = queue[0];

    // no side by side run with an fma in flight on a shared register
    foreach (history[i]) begin
      if (cycle > history[i].start + history[i].words + 8)
        continue;
      if (op.kind == KIND_LOAD && (op.vd == history[i].vd || op.vd == history[i].va || op.vd == history[i].vb ||
                                   (!history[i].zero_c && op.vd == history[i].vc)))
        return;
      if (op.kind == KIND_STORE && op.va == history[i].vd)
        return;
    end
    foreach (history[i])
      if (cycle == history[i].start + history[i].words + 9) begin
        if (op.kind == KIND_STORE && op.va == history[i].vd)
          store_after_fma++;
        if (op.kind == KIND_LOAD && (op.vd == history[i].vd || op.vd == history[i].va || op.vd == history[i].vb ||
                                     (!history[i].zero_c && op.vd == history[i].vc)))
          load_after_fma++;
      end

    for (int k = 0; k < op.words; k++)
      if (op.kind == KIND_STORE) begin
        xfer_data[k] = shadow[op.va][k];
        xfer_known[k] = known[op.va][k];
      end
      else begin
        if (op.plan >= 0)
          xfer_data[k] = plan_data[op.plan][k];
        else if (op.moderate)
          xfer_data[k] = moderate_data();
        else
          xfer_data[k] = random_data();
        shadow[op.vd][k] = xfer_data[k];
        known[op.vd][k] = 1'b1;
      end
    xfer_busy = 1'b1;
    xfer_op = op;
    xfer_next = 0;
    pop_op();
  endtask

  task automatic transfer_step();
    int bank;
    int slot = (cycle + 2) % RING;
    if (!xfer_busy && !hold_starts && queue.size() > 0 && queue[0].kind != KIND_FMA && cycle >= head_ready &&
        cycle >= xfer_last + 10)
      try_transfer();
    if (!xfer_busy)
      return;

    // a word that meets an fma access on its port waits
    if (xfer_op.kind == KIND_STORE) begin
      bank = (xfer_op.va + xfer_next) & 3;
      if (read_banks[slot][bank]) begin
        stores_waited++;
        return;
      end
      if (read_banks[slot] != 0)
        stores_beside_fma++;
      if (unread_c[slot][bank])
        stores_on_unread_c++;
      read_banks[slot][bank] = 1'b1;
      rd_valid = 1'b1;
      rd_vs = 5'(xfer_op.va);
      rd_word = 4'(xfer_next);
      st_expect[(cycle + 3) % RING] = 1'b1;
      st_known[(cycle + 3) % RING] = xfer_known[xfer_next];
      st_word[(cycle + 3) % RING] = xfer_data[xfer_next];
      if (cycle + 3 > last_access)
        last_access = cycle + 3;
    end
    else begin
      bank = (xfer_op.vd + xfer_next) & 3;
      if (write_banks[slot][bank]) begin
        loads_waited++;
        return;
      end
      if (write_banks[slot] != 0 || read_banks[slot] != 0)
        loads_beside_fma++;
      write_banks[slot][bank] = 1'b1;
      ld_valid = 1'b1;
      ld_vd = 5'(xfer_op.vd);
      ld_word = 4'(xfer_next);
      ld_data = xfer_data[xfer_next];
      if (cycle + 2 > last_access)
        last_access = cycle + 2;
    end
    last_word = cycle;
    issued = 1'b1;
    xfer_next++;
    if (xfer_next == xfer_op.words) begin
      xfer_busy = 1'b0;
      xfer_last = cycle;
    end
  endtask

  function automatic bit pipes_idle();
    return queue.size() == 0 && !fma_busy && !xfer_busy;
  endfunction

  // one dispatcher cycle, with word operations from 2 cycles after clk_en rises
  task automatic step();
    idle_ports();
    issued = 1'b0;
    if (rst_n && clk_en && cycle >= en_since + 2 && cycle >= ops_from) begin
      compute_step();
      transfer_step();
    end
    if (issued && fresh_reset && cycle == ((ops_from > en_since + 2) ? ops_from : en_since + 2))
      starts_after_reset++;
    if (issued)
      fresh_reset = 1'b0;
    if (issued && cycle == en_since + 2)
      starts_after_enable++;
    if (issued && cycle == done_seen + 1)
      starts_after_bist++;
    tick();
  endtask

  task automatic drain();
    while (!pipes_idle()) begin
      if (cycle - last_start > STUCK_LIMIT) begin
        fail("dispatcher model made no start");
        queue.delete();
        fma_busy = 1'b0;
        xfer_busy = 1'b0;
      end
      step();
    end
  endtask

  task automatic settle(input int cycles);
    drain();
    while (cycle < last_word + cycles)
      step();
  endtask

  task automatic enable_clock();
    if (clk_en)
      return;
    clk_en = 1'b1;
    en_since = cycle;
  endtask

  // a stopped slice must ignore word requests from the second cycle after clk_en fell
  task automatic stopped_cycles(input int length);
    for (int i = 0; i < length; i++) begin
      if (i >= 2)
        junk_ports();
      else
        idle_ports();
      tick();
    end
    idle_ports();
  endtask

  // clock stopped as the dispatcher does it, 16 cycles after the last word
  task automatic clock_stop(input int length);
    settle(DRAIN_GAP);
    clk_en = 1'b0;
    stopped_cycles(length);
    enable_clock();
    clock_stops++;
  endtask

  // operation builders
  function automatic op_t fma_op_of(input int vd, input int va, input int vb, input int vc, input int words,
                                    input bit zero_c, input int gap);
    op_t op;
    op.kind = KIND_FMA;
    op.words = words;
    op.vd = vd;
    op.va = va;
    op.vb = vb;
    op.vc = vc;
    op.conj_a = ref_model::random_percent(50);
    op.conj_b = ref_model::random_percent(50);
    op.neg = ref_model::random_percent(50);
    op.zero_c = zero_c;
    op.gap = gap;
    op.choice = ANY;
    op.plan = -1;
    op.moderate = 1'b0;
    return op;
  endfunction

  function automatic op_t forced_fma(input int vd, input int va, input int vb, input int vc, input int words,
                                     input bit zero_c, input int gap, input int choice);
    op_t op = fma_op_of(vd, va, vb, vc, words, zero_c, gap);
    op.choice = choice;
    return op;
  endfunction

  function automatic op_t transfer_op_of(input bit [2:0] kind, input int register, input int words, input int gap);
    op_t op;
    op.kind = kind;
    op.words = words;
    op.vd = register;
    op.va = register;
    op.vb = 0;
    op.vc = 0;
    op.conj_a = 1'b0;
    op.conj_b = 1'b0;
    op.neg = 1'b0;
    op.zero_c = 1'b0;
    op.gap = gap;
    op.choice = ANY;
    op.plan = -1;
    op.moderate = 1'b0;
    return op;
  endfunction

  task automatic load_all();
    for (int v = 0; v < REGS; v++)
      push_op(transfer_op_of(KIND_LOAD, v, WORDS, 0));
    drain();
  endtask

  task automatic store_all();
    for (int v = 0; v < REGS; v++)
      push_op(transfer_op_of(KIND_STORE, v, WORDS, 0));
    settle(4);
  endtask

  function automatic int random_words();
    if (ref_model::random_percent(50))
      return ref_model::random_range(1, 6);
    return ref_model::random_range(1, 16);
  endfunction

  // random operations on a small register window, with chains and shared sources
  task automatic push_burst(input int count);
    int base = ref_model::random_range(0, REGS - 8);
    int previous = -1;
    int pick;
    int gap;
    int va;
    int vb;
    int vc;
    int vd;
    int words;
    bit zero_c;
    for (int i = 0; i < count; i++) begin
      pick = ref_model::random_below(100);
      gap = ref_model::random_percent(80) ? 0 : ref_model::random_range(1, 8);
      if (pick < 62) begin
        va = base + ref_model::random_below(8);
        vb = base + ref_model::random_below(8);
        vc = base + ref_model::random_below(8);
        vd = base + ref_model::random_below(8);
        zero_c = ref_model::random_percent(12);
        if (previous >= 0 && ref_model::random_percent(35))
          vc = previous;
        else if (previous >= 0 && ref_model::random_percent(10))
          va = previous;
        pick = ref_model::random_below(100);
        if (pick < 8)
          vb = va;
        else if (pick < 13)
          vc = va;
        else if (pick < 18)
          vc = vb;
        words = random_words();
        push_op(fma_op_of(vd, va, vb, vc, words, zero_c, gap));
        previous = vd;
      end
      else begin
        vd = base + ref_model::random_below(8);
        words = random_words();
        push_op(transfer_op_of(pick < 88 ? KIND_STORE : KIND_LOAD, vd, words, gap));
      end
    end
  endtask

  // accumulation chains at distance 6, one of them longer than its producer
  task automatic push_chains();
    int base = ref_model::random_range(0, REGS - 8);
    push_op(fma_op_of(base, base + 1, base + 2, base + 3, 6, 1'b0, 0));
    push_op(fma_op_of(base + 4, base + 5, base + 6, base, 6, 1'b0, 0));
    push_op(fma_op_of(base + 4, base + 1, base + 7, base + 4, 6, 1'b0, 0));
    push_op(fma_op_of(base + 6, base + 2, base + 3, base + 4, 3, 1'b0, 0));
    push_op(fma_op_of(base + 7, base + 5, base + 1, base + 6, 12, 1'b0, 0));
    push_op(transfer_op_of(KIND_STORE, base + 3, WORDS, 0));
    push_op(fma_op_of(base + 2, base + 5, base + 5, base + 1, 1, 1'b0, 0));
    push_op(fma_op_of(base + 3, base + 1, base + 6, base + 2, 1, 1'b0, 0));
    push_op(fma_op_of(base + 0, base + 4, base + 4, base + 3, 1, 1'b1, 0));
  endtask

  // a store beside addends that come forwarded, so their banks are free
  task automatic push_store_beside_forwards();
    int base = ref_model::random_range(0, REGS - 7);
    int source [3];
    for (int i = 0; i < 3; i++)
      source[i] = base + 1 + ref_model::random_below(3);
    push_op(fma_op_of(base, base + 1, base + 2, base + 3, 6, 1'b0, 0));
    push_op(transfer_op_of(KIND_STORE, base + 6, WORDS, 0));
    push_op(fma_op_of(base + 4, source[0], source[1], base, 6, 1'b0, 0));
    push_op(fma_op_of(base + 5, source[1], source[2], base + 4, 6, 1'b0, 0));
    push_op(fma_op_of(base, source[2], source[0], base + 5, 6, 1'b0, 0));
  endtask

  // operands whose rounding turns on distant sticky bits, in registers base to base + 3
  task automatic push_corners(input int base);
    int        plans [3];
    op_t       op = fma_op_of(base + 3, base, base + 1, base + 2, WORDS, 1'b0, 0);
    op_t       load;
    bit [31:0] a;
    bit [31:0] b;
    bit [31:0] c;
    for (int i = 0; i < 3; i++)
      plans[i] = new_plan();
    for (int k = 0; k < WORDS; k++)
      for (int lane = 0; lane < 2; lane++) begin
        if (!corner_lane(op.conj_a, op.conj_b, op.neg, a, b, c))
          fail("no rounding corner found");
        plan_data[plans[0]][k][32*lane +: 32] = a;
        plan_data[plans[1]][k][32*lane +: 32] = b;
        plan_data[plans[2]][k][32*lane +: 32] = c;
        corner_words++;
      end
    for (int i = 0; i < 3; i++) begin
      load = transfer_op_of(KIND_LOAD, base + i, WORDS, 0);
      load.plan = plans[i];
      push_op(load);
    end
    push_op(op);
    push_op(transfer_op_of(KIND_STORE, base + 3, WORDS, 0));
  endtask

  // registers 0 to 15 serve as sources and 16 to 31 take results in the directed tests
  function automatic int random_source();
    return ref_model::random_below(16);
  endfunction

  function automatic int random_result();
    return 16 + ref_model::random_below(16);
  endfunction

  // sources for a skew choice, shared as asked: 0 none, 1 b is a, 2 c is a, 3 c is b, 4 all one, 5 zero_c
  function automatic bit pick_sources(input int choice, input int share, output int va, output int vb, output int vc);
    bit one_ab;
    bit one_ac;
    bit one_bc;
    for (int attempt = 0; attempt < 400; attempt++) begin
      va = random_source();
      vb = random_source();
      vc = random_source();
      if (share == 1 || share == 4)
        vb = va;
      if (share == 2 || share == 4)
        vc = va;
      if (share == 3)
        vc = vb;
      one_ab = share == 1 || share == 4;
      one_ac = share == 2 || share == 4;
      one_bc = share == 3 || share == 4;
      if ((vb == va) != one_ab)
        continue;
      if (share != 5 && ((vc == va) != one_ac || (vc == vb) != one_bc))
        continue;
      if (ref_model::skews_fit(va, vb, vc, share == 5, choice / 3, choice % 3))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // a producer and a consumer that reads its result through one source at the given distance
  task automatic push_dependence(input int source, input int skew, input int distance, input int producer);
    int va;
    int vb;
    int vc;
    int db;
    int dc;
    int words = ref_model::random_range(1, (distance == 6) ? 4 : distance);
    void'(pick_sources(0, 0, va, vb, vc));
    push_op(forced_fma(producer, va, vb, vc, words, 1'b0, 0, 0));
    for (int attempt = 0; attempt < 400; attempt++) begin
      va = random_source();
      vb = random_source();
      vc = random_source();
      db = ref_model::random_below(2);
      dc = ref_model::random_below(3);
      case (source)
        0: va = producer;
        1: begin
          vb = producer;
          db = skew;
        end
        default: begin
          vc = producer;
          dc = skew;
        end
      endcase
      if (ref_model::skews_fit(va, vb, vc, 1'b0, db, dc))
        break;
    end
    words = ref_model::random_percent(50) ? ref_model::random_range(1, 4) : ref_model::random_range(5, 16);
    push_op(forced_fma(producer + 1, va, vb, vc, words, 1'b0, distance, 3 * db + dc));
  endtask

  // register words touched by operations cut by a reset
  task automatic forget_in_flight(input int cut);
    foreach (history[i])
      if (history[i].start + history[i].words + 10 >= cut - 1)
        for (int k = 0; k < history[i].words; k++)
          known[history[i].vd][k] = 1'b0;
    if (xfer_op.kind == KIND_LOAD && (xfer_busy || xfer_last + 3 >= cut))
      for (int k = 0; k < xfer_op.words; k++)
        known[xfer_op.vd][k] = 1'b0;
    if (bist_running)
      forget_all();
  endtask

  task automatic dispatcher_reset();
    queue.delete();
    history.delete();
    fma_busy = 1'b0;
    xfer_busy = 1'b0;
    xfer_op.kind = 3'd0;
    xfer_last = -100;
    fma_end = -100;
    last_access = -100;
    hold_starts = 1'b0;
    clear_rings();
  endtask

  // rst_n low for the minimum length, and clk_en raised raise_before cycles ahead of the release unless negative
  task automatic reset_slice(input int raise_before);
    forget_in_flight(cycle);
    dispatcher_reset();
    idle_ports();
    rst_n = 1'b0;
    st_skip_to = cycle + RESET_ACTS;
    done_skip_to = cycle + RESET_ACTS;
    done_level = 1'b0;
    bist_running = 1'b0;
    for (int left = RESET_HOLD; left > 0; left--) begin
      if (left == raise_before)
        enable_clock();
      tick();
      idle_ports();
    end
    if (raise_before == 0)
      enable_clock();
    rst_n = 1'b1;
    ops_from = cycle + 1;
    last_start = cycle;
    fresh_reset = 1'b1;
  endtask

  // the dispatcher stops starting operations and drains the pipes before the start
  task automatic pulse_bist_start();
    hold_starts = 1'b1;
    enable_clock();
    if (!pipes_idle())
      bist_behind_work++;
    while (fma_busy || xfer_busy || cycle < last_access || cycle < en_since + 2 || cycle < ops_from)
      step();
    if (cycle == ops_from)
      bist_after_reset++;
    if (done_level && cycle == done_seen + 1)
      bist_after_done++;
    idle_ports();
    bist_start = 1'b1;
    bist_running = 1'b1;
    bist_taken = cycle + 1;
    done_fall_at = cycle + 2;
    bist_clears_all();
    tick();
  endtask

  // operations held in the queue resume in the cycle after done
  task automatic run_bist();
    pulse_bist_start();
    while (bist_running)
      step();
    hold_starts = 1'b0;
    last_start = cycle;
  endtask

  // tests
  task automatic test_workload();
    int  pairs = 110;
    int  group;
    int  residue;
    int  even_vd;
    int  odd_vd;
    int  previous_odd;
    int  va;
    int  vb;
    int  vc;
    bit  zero_c;
    int  window;
    real window_ns;
    op_t op;
    first_fit = 1'b1;

    // sixteen sources in four groups, one register in each bank
    for (int v = 0; v < 16; v++) begin
      op = transfer_op_of(KIND_LOAD, v, WORDS, 0);
      op.moderate = 1'b1;
      push_op(op);
    end
    drain();

    // fma pairs back to back, each pair on one group, with a store or a load beside every pair
    for (int q = 0; q < pairs; q++) begin
      group = 4 * (q % 4);
      even_vd = 16 + 2 * (q % 8);
      odd_vd = even_vd + 1;
      previous_odd = 17 + 2 * ((q + 7) % 8);
      zero_c = q % 8 == 5;
      residue = q & 3;
      vc = group + residue;
      if (q % 4 == 3) begin
        vc = previous_odd;
        residue = previous_odd & 3;
      end
      va = group + ((residue + 1) & 3);
      vb = group + ((residue + 2) & 3);
      push_op(fma_op_of(even_vd, va, vb, vc, WORDS, zero_c, 0));

      residue = even_vd & 3;
      va = group + ((residue + 3) & 3);
      vb = group + ((residue + 1) & 3);
      push_op(fma_op_of(odd_vd, va, vb, even_vd, WORDS, 1'b0, 0));

      // the odd result skipped here is the next even fma's addend
      if (q % 4 == 3) begin
        op = transfer_op_of(KIND_LOAD, 4 * ((q + 2) % 4) + (q / 4) % 4, WORDS, 0);
        op.moderate = 1'b1;
        push_op(op);
      end
      else if (q > 0)
        push_op(transfer_op_of(KIND_STORE, previous_odd, WORDS, 0));
    end
    for (int bank = 0; bank < 4; bank++) begin
      bank_reads[bank] = 0;
      bank_writes[bank] = 0;
    end
    window = cycle;
    window_ns = $realtime;
    drain();
    window = cycle - window;
    $display("FIGURE workload_start_ns %0.3f", window_ns);
    $display("FIGURE workload_end_ns %0.3f", $realtime);
    push_op(transfer_op_of(KIND_STORE, 17 + 2 * ((pairs - 1) % 8), WORDS, 0));
    settle(4);

    $display("FIGURE vfma_cycles %0.2f", real'(fma_last - fma_first) / real'(fma_count - 1));
    $display("fmas %0d, back to back %0d, stores beside %0d (waited %0d), loads beside %0d (waited %0d)",
             fma_count, back_to_back, stores_beside_fma, stores_waited, loads_beside_fma, loads_waited);
    for (int bank = 0; bank < 4; bank++) begin
      $display("bank %0d: reads in %0d and writes in %0d of %0d cycles", bank, bank_reads[bank], bank_writes[bank],
               window);
      if (bank_reads[bank] < window * 3 / 4 || bank_writes[bank] < window / 5)
        fail($sformatf("bank %0d idle too often in the workload", bank));
    end
    if (fma_count != 2 * pairs || back_to_back != fma_count - 1)
      fail("fmas of the workload not back to back");
    if (stores_beside_fma < pairs * 8 || loads_beside_fma < pairs * 2)
      fail("too few transfers beside the workload's fmas");
  endtask

  task automatic test_operations();
    load_all();
    push_chains();
    drain();
    for (int burst = 0; burst < 60; burst++) begin
      if (burst % 6 == 3)
        push_chains();
      if (burst % 3 == 1)
        push_store_beside_forwards();
      if (burst % 12 == 7)
        push_corners(4 * ref_model::random_below(8));
      push_burst(ref_model::random_range(6, 16));
      drain();
      if (ref_model::random_percent(50))
        clock_stop(ref_model::random_range(4, 40));
    end
    store_all();

    $display("fmas %0d, back to back %0d, starting inside earlier reads %0d, shared reads %0d",
             fma_count, back_to_back, tail_overlap, shared_reads);
    $display("skews (0,0) %0d (0,1) %0d (0,2) %0d (1,0) %0d (1,1) %0d (1,2) %0d",
             skew_used[0], skew_used[1], skew_used[2], skew_used[3], skew_used[4], skew_used[5]);
    $display("conj_a %0d, conj_b %0d, neg %0d, zero_c %0d", flag_used[0], flag_used[1], flag_used[2], flag_used[3]);
    $display("forwarded words %0d, forwards longer than the producer %0d", forwarded_words, partial_forwards);
    $display("store words beside an fma %0d, on a forwarded addend's bank %0d, waited %0d",
             stores_beside_fma, stores_on_unread_c, stores_waited);
    $display("load words beside an fma %0d, waited %0d, clock stops %0d",
             loads_beside_fma, loads_waited, clock_stops);
    for (int c = 0; c < 6; c++)
      if (skew_used[c] == 0)
        fail($sformatf("skew (%0d,%0d) never used", c / 3, c % 3));
    for (int f = 0; f < 4; f++)
      if (flag_used[f] == 0)
        fail($sformatf("flag %0d never set", f));
    if (back_to_back == 0 || tail_overlap == 0 || shared_reads == 0)
      fail("no back to back fma, overlapping start or shared read");
    if (forwarded_words == 0 || partial_forwards == 0)
      fail("no forwarded addend, or none longer than its producer");
    if (stores_beside_fma == 0 || stores_on_unread_c == 0 || stores_waited == 0)
      fail("no store beside an fma, on a forwarded addend's bank, or delayed by one");
    if (loads_beside_fma == 0 || loads_waited == 0)
      fail("no load beside an fma, or delayed by a writeback");
    if (clock_stops < 4 || corner_words == 0)
      fail("too few clock stops or no rounding corners");
  endtask

  task automatic test_skews();
    int va;
    int vb;
    int vc;
    int vd;
    int vs;
    int words;
    bit zero_c;
    int choice;
    int combinations = 0;
    int producer = 16;
    op_t fma;
    op_t transfer;

    load_all();

    // every skew with every way of sharing a read
    for (int c = 0; c < 6; c++)
      for (int share = 0; share < 6; share++)
        if (pick_sources(c, share, va, vb, vc)) begin
          vd = random_result();
          words = ref_model::random_range(1, 16);
          push_op(forced_fma(vd, va, vb, vc, words, share == 5, 0, c));
          combinations++;
        end
    drain();

    // every pair of skews back to back, and runs of one-word fmas
    for (int first = 0; first < 6; first++)
      for (int second = 0; second < 6; second++) begin
        void'(pick_sources(first, 0, va, vb, vc));
        vd = random_result();
        words = ref_model::random_range(1, 3);
        push_op(forced_fma(vd, va, vb, vc, words, 1'b0, 0, first));
        void'(pick_sources(second, 0, va, vb, vc));
        vd = random_result();
        words = ref_model::random_range(1, 8);
        push_op(forced_fma(vd, va, vb, vc, words, 1'b0, 0, second));
      end
    for (int i = 0; i < 30; i++) begin
      choice = ref_model::random_below(6);
      if (pick_sources(choice, ref_model::random_below(6), va, vb, vc))
        push_op(forced_fma(random_result(), va, vb, vc, 1, 1'b0, 0, choice));
    end
    drain();

    // each source at its boundary distances, and the forward at 6
    for (int source = 0; source < 3; source++)
      for (int skew = 0; skew < 3; skew++)
        for (int distance = 6; distance <= 12; distance++) begin
          if ((source == 0 && skew != 0) || (source == 1 && skew == 2))
            continue;
          if (distance == 6 ? source != 2 : distance < 10)
            continue;
          push_dependence(source, skew, distance, producer);
          producer = 16 + (producer + 2) % 16;
        end
    drain();

    // a load over a source, an fma on the loaded register and a store of a result, each as early as allowed
    for (int i = 0; i < 4; i++) begin
      void'(pick_sources(0, 0, va, vb, vc));
      vd = random_result();
      words = ref_model::random_range(1, 16);
      push_op(forced_fma(vd, va, vb, vc, words, 1'b0, 0, ANY));
      push_op(transfer_op_of(KIND_LOAD, vb, WORDS, 0));
      push_op(fma_op_of(producer, vb, va, vc, ref_model::random_range(1, 16), 1'b0, 0));
      push_op(transfer_op_of(KIND_STORE, producer, WORDS, 0));
      producer = 16 + (producer + 2) % 16;
    end
    drain();

    // stores beside an fma at every offset and bank
    for (int c = 0; c < 6; c++)
      for (int offset = -2; offset <= 7; offset++)
        for (int residue = 0; residue < 4; residue++) begin
          void'(pick_sources(c, 0, va, vb, vc));
          vs = 4 * ref_model::random_below(4) + residue;
          vd = random_result();
          zero_c = ref_model::random_percent(15);
          fma = forced_fma(vd, va, vb, vc, 6, zero_c, 0, c);
          transfer = transfer_op_of(KIND_STORE, vs, ref_model::random_range(4, 10), 0);
          if (offset >= 0) begin
            transfer.gap = offset;
            push_op(fma);
            push_op(transfer);
          end
          else begin
            fma.gap = -offset;
            push_op(transfer);
            push_op(fma);
          end
        end
    drain();

    // loads beside the writebacks of an fma
    for (int offset = 7; offset <= 12; offset++)
      for (int residue = 0; residue < 4; residue++) begin
        void'(pick_sources(0, 0, va, vb, vc));
        vs = 4 * ref_model::random_below(4) + residue;
        while (vs == va || vs == vb || vs == vc)
          vs = 4 * ref_model::random_below(4) + residue;
        transfer = transfer_op_of(KIND_LOAD, vs, ref_model::random_range(4, 12), offset);
        vd = random_result();
        words = ref_model::random_range(4, 12);
        push_op(fma_op_of(vd, va, vb, vc, words, 1'b0, 0));
        push_op(transfer);
      end
    drain();

    // rounding on distant sticky bits
    for (int i = 0; i < 4; i++)
      push_corners(16 + 4 * i);
    store_all();

    $display("skew and sharing combinations %0d, fmas %0d, starting inside earlier reads %0d", combinations,
             fma_count, tail_overlap);
    $display("skews (0,0) %0d (0,1) %0d (0,2) %0d (1,0) %0d (1,1) %0d (1,2) %0d",
             skew_used[0], skew_used[1], skew_used[2], skew_used[3], skew_used[4], skew_used[5]);
    $display("a at 10: %0d, b at 10 with db 0 and 1: %0d %0d", dependence[0][0][10], dependence[1][0][10],
             dependence[1][1][10]);
    $display("c at 6 with dc 0 to 2: %0d %0d %0d, at 10: %0d %0d %0d", dependence[2][0][6], dependence[2][1][6],
             dependence[2][2][6], dependence[2][0][10], dependence[2][1][10], dependence[2][2][10]);
    $display("load after fma %0d, fma after load %0d, store after fma %0d", load_after_fma, fma_after_load,
             store_after_fma);
    $display("store words beside an fma %0d, waited %0d, load words beside %0d, waited %0d", stores_beside_fma,
             stores_waited, loads_beside_fma, loads_waited);
    if (combinations != 20)
      fail($sformatf("%0d skew and sharing combinations, expected 20", combinations));
    for (int c = 0; c < 6; c++)
      if (skew_used[c] < 10)
        fail($sformatf("skew (%0d,%0d) used %0d times", c / 3, c % 3, skew_used[c]));
    if (dependence[0][0][10] == 0 || dependence[1][0][10] == 0 || dependence[1][1][10] == 0)
      fail("a or b never read at distance 10");
    for (int dc = 0; dc < 3; dc++)
      if (dependence[2][dc][6] == 0 || dependence[2][dc][10] == 0)
        fail($sformatf("c with dc %0d never at distance 6 or 10", dc));
    if (load_after_fma == 0 || fma_after_load == 0 || store_after_fma == 0)
      fail("a transfer boundary was not reached");
    if (tail_overlap == 0 || partial_forwards == 0 || stores_waited == 0 || loads_waited == 0)
      fail("no overlapping start, longer forward or waiting transfer");
  endtask

  task automatic test_bist();
    // a start in the first cycle after a reset, then every word reads zero from the cycle after done
    reset_slice(ANY);
    run_bist();
    store_all();
    if (bist_after_reset != 1)
      fail("bist did not start in the first cycle after the reset");

    // a start behind operations in flight, which complete first
    load_all();
    push_chains();
    push_burst(12);
    repeat (ref_model::random_range(8, 20))
      step();
    run_bist();
    drain();
    store_all();
    if (bist_behind_work == 0)
      fail("bist never waited for operations");

    // done held through a stopped clock, then two starts back to back
    clock_stop(30);
    run_bist();
    run_bist();
    load_all();
    push_burst(10);
    run_bist();
    store_all();

    // resets in mid bist, with the clock running and with clk_en low
    pulse_bist_start();
    repeat (300)
      step();
    reset_slice(ANY);
    load_all();
    pulse_bist_start();
    repeat (500)
      step();
    clk_en = 1'b0;
    repeat (2)
      tick();
    reset_slice(ANY);
    repeat (3)
      tick();
    enable_clock();
    repeat (BIST_MAX + 40)
      step();

    // and the next one runs in full
    load_all();
    run_bist();
    store_all();

    // a held done cleared by a reset with clk_en low
    settle(DRAIN_GAP);
    clk_en = 1'b0;
    stopped_cycles(4);
    reset_slice(2);
    store_all();
    $display("bist runs completed %0d, behind operations %0d, started right after done %0d", bist_completed,
             bist_behind_work, bist_after_done);
    $display("operations in the cycle after done %0d", starts_after_bist);
    if (bist_completed != 6)
      fail($sformatf("%0d bist runs completed, expected 6", bist_completed));
    if (bist_after_done == 0 || starts_after_bist == 0)
      fail("no bist start or operation in the cycle after done");
  endtask

  task automatic test_resets();
    // rst_n alone in mid traffic, then operations from the first cycle allowed
    load_all();
    push_chains();
    push_burst(10);
    repeat (ref_model::random_range(12, 30))
      step();
    reset_slice(ANY);
    push_burst(10);
    store_all();

    // rst_n and clk_en falling together with fmas, loads and stores in flight, and clk_en back at the release
    load_all();
    push_chains();
    push_burst(10);
    repeat (ref_model::random_range(12, 30))
      step();
    clk_en = 1'b0;
    reset_slice(0);
    push_burst(10);
    store_all();

    // a reset while the clock is stopped, with clk_en back two cycles before the release
    load_all();
    push_chains();
    settle(DRAIN_GAP);
    clk_en = 1'b0;
    stopped_cycles(8);
    reset_slice(2);
    push_chains();
    store_all();

    // a reset with clk_en low that stays low, then the clock back later
    push_burst(8);
    settle(DRAIN_GAP);
    clk_en = 1'b0;
    repeat (3)
      tick();
    reset_slice(ANY);
    stopped_cycles(6);
    enable_clock();
    push_burst(8);
    store_all();

    // a second reset a few cycles after the first, cutting its first operations
    push_burst(10);
    repeat (15)
      step();
    reset_slice(ANY);
    push_burst(6);
    repeat (4)
      step();
    reset_slice(ANY);
    store_all();
    load_all();
    push_burst(12);
    drain();
    store_all();
    $display("operations in the first cycle after a reset %0d", starts_after_reset);
    if (starts_after_reset < 6)
      fail("too few operations in the first cycle after a reset");
  endtask

  task automatic test_gating();
    load_all();
    for (int round = 0; round < 30; round++) begin
      if (round % 5 == 2)
        push_chains();
      push_burst(ref_model::random_range(3, 8));
      if (round % 2 == 1)
        push_op(transfer_op_of(KIND_STORE, ref_model::random_below(REGS), WORDS, 0));
      drain();
      clock_stop(round < 10 ? round + 1 : ref_model::random_range(11, 40));
    end
    push_burst(6);
    store_all();
    $display("clock stops %0d, operations two cycles after clk_en rose %0d", clock_stops, starts_after_enable);
    if (starts_after_enable < 20)
      fail("too few operations in the second cycle after clk_en rose");
  endtask

  initial begin : watchdog
    #1;
    while (watchdog_ns == 0.0 || $realtime < watchdog_ns)
      #(100.0 * period_ns);
    fail($sformatf("watchdog at %0.0f ns in %s", $realtime, test_name));
    finish_run();
  end

  initial begin : main
    real value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", value))
      period_ns = value;
    watchdog_ns = 60000.0 * period_ns;
    ref_model::random_seed(seed);
    clear_rings();
    clear_coverage();
    forget_all();
    xfer_op.kind = 3'd0;
    idle_ports();

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // power-up reset, outputs judged once it has acted
    @(posedge clk);
    #(0.1 * period_ns);
    reset_slice(ANY);
    judging = 1'b1;

    case (test_name)
      "workload": test_workload();
      "operations": test_operations();
      "skews": test_skews();
      "bist": test_bist();
      "resets": test_resets();
      "gating": test_gating();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    repeat (4)
      step();
    finish_run();
  end

endmodule
