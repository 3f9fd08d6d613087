module slice_port_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import vdsp_ref_pkg::*;

  localparam int RING = 64;
  localparam int RESET_HOLD = 32;
  localparam int RESET_SETTLE = 2;
  localparam int DONE_FALL = 2;
  localparam int BIST_NOMINAL = 780;
  localparam int BIST_MIN = BIST_NOMINAL - BIST_NOMINAL / 10;
  localparam int BIST_MAX = BIST_NOMINAL + BIST_NOMINAL / 10;
  localparam int STUCK_LIMIT = 400;

  localparam int DONE_LOW = 0;
  localparam int DONE_HIGH = 1;
  localparam int DONE_RUN = 2;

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
  real   watchdog_ns = 60000.0;
  string test_name = "";
  int    seed = 1;
  int    cycle = 0;
  int    errors = 0;
  string first_error = "";
  bit    judging = 1'b0;
  int    stores_compared = 0;

  task automatic finish_run();
    $display("%s: %0d cycles, %0d store words compared, %0d errors", test_name, cycle, stores_compared, errors);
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
  int        done_state = DONE_LOW;
  int        bist_sampled = 0;
  int        bist_took = 0;

  task automatic check_done();
    case (done_state)
      DONE_LOW:
        if (bist_done !== 1'b0)
          fail($sformatf("bist_done is %b, expected 0", bist_done));
      DONE_HIGH:
        if (bist_done !== 1'b1)
          fail($sformatf("bist_done is %b, expected it held at 1", bist_done));
        else if (bist_fail !== 4'd0)
          fail($sformatf("bist_fail is %b with good banks", bist_fail));
      default:
        if (bist_done === 1'b1) begin
          bist_took = cycle - bist_sampled;
          done_state = DONE_HIGH;
          $display("bist done %0d cycles after the start was taken", bist_took);
          if (bist_took < BIST_MIN || bist_took > BIST_MAX)
            fail($sformatf("bist took %0d cycles, outside %0d to %0d", bist_took, BIST_MIN, BIST_MAX));
          if (bist_fail !== 4'd0)
            fail($sformatf("bist_fail is %b with good banks", bist_fail));
        end
        else if (bist_done !== 1'b0)
          fail($sformatf("bist_done is %b while bist runs", bist_done));
        else if (cycle - bist_sampled > BIST_MAX) begin
          fail($sformatf("bist_done still low %0d cycles after the start", cycle - bist_sampled));
          done_state = DONE_LOW;
        end
    endcase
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
    if (cycle >= done_skip_to)
      check_done();
  endtask

  // bank port use by edge, counted from the cycle in which a word is presented
  bit [3:0] read_banks [RING];
  bit [3:0] write_banks [RING];
  bit [3:0] unread_c [RING];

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

  function automatic bit [63:0] random_data();
    bit [63:0] word;
    for (int part = 0; part < 4; part++)
      word[16*part +: 16] = ref_model::random_half();
    return word;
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
  bit        xfer_busy = 1'b0;
  op_t       xfer_op;
  int        xfer_next = 0;
  int        xfer_last = -100;
  bit [63:0] xfer_data [WORDS];
  bit        xfer_known [WORDS];
  int        last_word = -100;
  int        en_since = -100;
  int        ops_from = 0;
  int        last_start = 0;

  // coverage
  int skew_used [6];
  int flag_used [4];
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

    // read skews, the dispatcher's first fit or another that fits
    for (int c = 0; c < 6; c++)
      if (ref_model::skews_fit(op.va, op.vb, op.vc, op.zero_c, c / 3, c % 3) && reads_free(op, c / 3, c % 3, fwd))
        fits.push_back(c);
    if (fits.size() == 0)
      return;
    choice = ref_model::random_percent(40) ? fits[0] : fits[ref_model::random_below(fits.size())];

    if (fwd != 0) begin
      for (int k = 0; k < op.words; k++)
        forwarded_words += fwd[k];
      if (op.words > producer_words)
        partial_forwards++;
    end
    start_fma(op, choice, fwd);
  endtask

  task automatic compute_step();
    int k;
    if (!fma_busy && queue.size() > 0 && queue[0].kind == KIND_FMA && cycle >= head_ready)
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

    for (int k = 0; k < op.words; k++)
      if (op.kind == KIND_STORE) begin
        xfer_data[k] = shadow[op.va][k];
        xfer_known[k] = known[op.va][k];
      end
      else begin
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
    if (!xfer_busy && queue.size() > 0 && queue[0].kind != KIND_FMA && cycle >= head_ready &&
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
    end
    last_word = cycle;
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
    if (rst_n && clk_en && cycle >= en_since + 2 && cycle >= ops_from) begin
      compute_step();
      transfer_step();
    end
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

  // clock stopped as the dispatcher does it, 16 cycles after the last word
  task automatic clock_stop(input int length);
    settle(16);
    clk_en = 1'b0;
    for (int i = 0; i < length; i++) begin
      if (i >= 2 && i <= length - 2)
        junk_ports();
      else
        idle_ports();
      tick();
    end
    idle_ports();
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

  // register words touched by operations cut by a reset
  task automatic forget_in_flight(input int cut);
    foreach (history[i])
      if (history[i].start + history[i].words + 10 >= cut - 1)
        for (int k = 0; k < history[i].words; k++)
          known[history[i].vd][k] = 1'b0;
    if (xfer_op.kind == KIND_LOAD && (xfer_busy || xfer_last + 3 >= cut))
      for (int k = 0; k < xfer_op.words; k++)
        known[xfer_op.vd][k] = 1'b0;
  endtask

  task automatic dispatcher_reset();
    queue.delete();
    history.delete();
    fma_busy = 1'b0;
    xfer_busy = 1'b0;
    xfer_op.kind = 3'd0;
    xfer_last = -100;
    fma_end = -100;
    clear_rings();
  endtask

  // rst_n held for the minimum length, clk_en left as it is
  task automatic reset_slice(input int cut);
    forget_in_flight(cut);
    dispatcher_reset();
    idle_ports();
    rst_n = 1'b0;
    st_skip_to = cycle + RESET_SETTLE;
    done_skip_to = cycle + RESET_SETTLE;
    done_state = DONE_LOW;
    repeat (RESET_HOLD) begin
      tick();
      idle_ports();
    end
    rst_n = 1'b1;
    ops_from = cycle + 3;
    last_start = cycle;
  endtask

  task automatic pulse_bist_start();
    settle(16);
    enable_clock();
    while (cycle < en_since + 2)
      step();
    idle_ports();
    bist_start = 1'b1;
    done_skip_to = (done_state == DONE_HIGH) ? cycle + DONE_FALL : cycle;
    done_state = DONE_RUN;
    bist_sampled = cycle + 1;
    tick();
    idle_ports();
  endtask

  task automatic run_bist();
    pulse_bist_start();
    while (done_state == DONE_RUN) begin
      idle_ports();
      tick();
    end
    bist_clears_all();
    repeat (4)
      step();
  endtask

  // tests
  task automatic test_operations();
    load_all();
    push_chains();
    drain();
    for (int burst = 0; burst < 60; burst++) begin
      if (burst % 6 == 3)
        push_chains();
      if (burst % 3 == 1)
        push_store_beside_forwards();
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
    if (clock_stops < 4)
      fail("too few clock stops");
  endtask

  task automatic test_bist_reset();
    int cut;

    // first bist after reset, then every word reads zero
    run_bist();
    store_all();

    // second bist over loaded data
    load_all();
    push_chains();
    drain();
    run_bist();
    store_all();

    // reset with clk_en low clears done, and the registers keep their words
    settle(16);
    clk_en = 1'b0;
    repeat (4) begin
      idle_ports();
      tick();
    end
    reset_slice(cycle);
    for (int i = 0; i < 8; i++) begin
      if (i >= 2 && i <= 6)
        junk_ports();
      else
        idle_ports();
      tick();
    end
    enable_clock();
    store_all();
    push_burst(12);
    drain();
    store_all();

    // fmas and stores in flight when clk_en and rst_n fall together
    load_all();
    push_chains();
    push_burst(10);
    repeat (ref_model::random_range(12, 30))
      step();
    cut = cycle;
    clk_en = 1'b0;
    reset_slice(cut);
    repeat (6) begin
      idle_ports();
      tick();
    end
    enable_clock();
    store_all();
    push_burst(10);
    drain();
    store_all();

    // reset in mid traffic with the clock running
    push_chains();
    push_burst(10);
    repeat (ref_model::random_range(12, 30))
      step();
    reset_slice(cycle);
    store_all();

    // bist cut by a reset with clk_en low never completes
    pulse_bist_start();
    repeat (300) begin
      idle_ports();
      tick();
    end
    clk_en = 1'b0;
    repeat (2) begin
      idle_ports();
      tick();
    end
    reset_slice(cycle);
    forget_all();
    repeat (3) begin
      idle_ports();
      tick();
    end
    enable_clock();
    repeat (BIST_MAX + 100)
      step();

    // and the next one runs in full
    load_all();
    run_bist();
    store_all();
  endtask

  initial begin : watchdog
    #1;
    while ($realtime < watchdog_ns)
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
    watchdog_ns = 40000.0 * period_ns;
    ref_model::random_seed(seed);
    clear_rings();
    forget_all();
    for (int c = 0; c < 6; c++)
      skew_used[c] = 0;
    for (int f = 0; f < 4; f++)
      flag_used[f] = 0;
    xfer_op.kind = 3'd0;
    idle_ports();

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // power-up reset, outputs judged once it has acted
    @(posedge clk);
    #(0.1 * period_ns);
    reset_slice(cycle);
    judging = 1'b1;
    repeat (4)
      step();

    case (test_name)
      "operations": test_operations();
      "bist_reset": test_bist_reset();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    repeat (4)
      step();
    finish_run();
  end

endmodule
