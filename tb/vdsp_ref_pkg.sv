package vdsp_ref_pkg;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int SLICES = 4;
  localparam int REGS = 32;
  localparam int WORDS = 16;
  localparam int BEATS = 512;

  localparam bit [2:0] KIND_FMA = 3'd1;
  localparam bit [2:0] KIND_LOAD = 3'd2;
  localparam bit [2:0] KIND_STORE = 3'd3;
  localparam bit [2:0] KIND_BUF_IN = 3'd4;
  localparam bit [2:0] KIND_BUF_OUT = 3'd5;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_ERR_OP_LO = 12'h00C;
  localparam bit [11:0] ADDR_ERR_OP_HI = 12'h010;
  localparam bit [11:0] ADDR_GATE_STATE = 12'h014;
  localparam bit [11:0] ADDR_OP_COUNT = 12'h018;
  localparam bit [11:0] ADDR_BIST_CTRL = 12'h020;
  localparam bit [11:0] ADDR_BIST_STATUS = 12'h024;

  localparam bit [31:0] ID_VALUE = 32'h5644_5350;
  localparam bit [31:0] CTRL_RESET = 32'h0000_0001;
  localparam bit [31:0] CTRL_BITS = 32'h0000_00F1;
  localparam bit [15:0] QUIET_NAN = 16'h7E00;

  typedef struct packed {
    bit sign;
    bit [4:0] exponent;
    bit [10:0] significand;
    bit nan;
    bit inf;
  } half_t;

  typedef struct {
    bit [255:0] data;
    bit [3:0] defined;
    bit last;
    int op_seq;
    int beat;
  } egress_beat_t;

  typedef struct {
    bit [255:0] data;
    bit last;
  } ingress_beat_t;

  typedef struct {
    bit [63:0] op;
    int seq;
  } unsettled_t;

  typedef struct {
    int start;
    bit [4:0] vd;
    bit [3:0] mask;
  } issued_t;

  // static class members, so that a simulator calls these functions rather than inlining them everywhere
  class ref_model;

    // random numbers

    static bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

    static function void random_seed(int unsigned seed);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ {seed, ~seed};
      pace_state = seed ^ 32'h5A5A_1234;
      noise_state = seed ^ 32'hC3A5_0F1E;
      if (noise_state == 0)
        noise_state = 32'h1;
      if (random_state == 0)
        random_state = 64'h1;
      repeat (8)
        void'(random_word());
    endfunction

    static function bit [31:0] random_word();
      bit [63:0] product;
      random_state = random_state ^ (random_state >> 12);
      random_state = random_state ^ (random_state << 25);
      random_state = random_state ^ (random_state >> 27);
      product = random_state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    static function int random_below(int limit);
      if (limit <= 1)
        return 0;
      return int'(random_word() % 32'(limit));
    endfunction

    static function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    static function bit random_percent(int percent);
      return random_below(100) < percent;
    endfunction

    // pacing of the handshakes, apart from the data so that stimulus does not follow latency
    static bit [31:0] pace_state = 32'h1234_5678;

    static function bit pace_percent(int percent);
      if (percent >= 100)
        return 1'b1;
      pace_state = pace_state * 32'd1664525 + 32'd1013904223;
      return int'(pace_state[31:8] % 24'd100) < percent;
    endfunction

    // idle register port lines and request gaps, drawn apart so that they move no other draw
    static bit [31:0] noise_state = 32'h8BAD_F00D;

    static function bit [31:0] noise_word();
      noise_state = noise_state ^ (noise_state << 13);
      noise_state = noise_state ^ (noise_state >> 17);
      noise_state = noise_state ^ (noise_state << 5);
      return noise_state;
    endfunction

    static function int noise_below(int limit);
      if (limit <= 1)
        return 0;
      return int'(noise_word() % 32'(limit));
    endfunction

    // random fields are drawn one statement at a time, because argument order is not defined

    static function bit [3:0] random_mask();
      return 4'(random_range(1, 15));
    endfunction

    static function int random_vl(int short_percent, int short_words);
      if (random_percent(short_percent))
        return 8 * random_range(1, short_words);
      return 8 * random_range(1, 16);
    endfunction

    static function bit [63:0] random_fma(bit [3:0] mask, int vl, int vd, int va, int vb, int vc,
                                          int zero_c_percent = 0);
      bit conj_a = random_percent(50);
      bit conj_b = random_percent(50);
      bit negate = random_percent(50);
      bit zero_c = random_percent(zero_c_percent);
      return op_fma(mask, vl, vd, va, vb, vc, conj_a, conj_b, negate, zero_c);
    endfunction

    // any kind, with some illegal encodings and noise in the unused fields
    static function bit [63:0] random_op();
      int pick = random_below(100);
      int vl = random_vl(60, 4);
      bit [3:0] mask = random_percent(90) ? random_mask() : 4'(random_below(16));
      int vd = random_below(32);
      int va = random_below(32);
      int vb = random_below(32);
      int vc = random_below(32);
      bit use_buffer = random_percent(40);
      int addr = random_below(BEATS);
      bit [63:0] op;
      bit [63:0] noise;
      if (pick < 3) begin
        op[63:32] = random_word();
        op[31:0] = random_word();
        op[63:61] = random_percent(50) ? 3'd0 : 3'(random_range(6, 7));
        return op;
      end
      if (pick < 38)
        op = random_fma(mask, vl, vd, va, vb, vc, 15);
      else if (pick < 54)
        op = op_load(mask, vl, vd, use_buffer, addr);
      else if (pick < 74)
        op = op_store(mask, vl, va, use_buffer, addr);
      else if (pick < 87)
        op = op_buf_in(vl, addr);
      else
        op = op_buf_out(vl, addr);
      if (random_percent(40)) begin
        noise[63:32] = random_word();
        noise[31:0] = random_word();
        op = (op & ~ignored_bits(op)) | (noise & ignored_bits(op));
      end
      return op;
    endfunction

    static function bit [63:0] ignored_bits(bit [63:0] op);
      bit [63:0] used = 64'hFFE0_0000_0000_0000;
      case (op[63:61])
        KIND_FMA: used[23:0] = '1;
        KIND_LOAD: begin
          used[4:0] = '1;
          used[24] = 1'b1;
          used[40:32] = {9{op[24]}};
        end
        KIND_STORE: begin
          used[9:5] = '1;
          used[24] = 1'b1;
          used[40:32] = {9{op[24]}};
        end
        KIND_BUF_IN, KIND_BUF_OUT: begin
          used[60:57] = 4'd0;
          used[40:32] = '1;
        end
        default: ;
      endcase
      return ~used;
    endfunction

    static function bit [15:0] random_half();
      int pick = random_below(100);
      bit [15:0] value = 16'(random_word());
      if (pick < 4)
        value[14:0] = 15'h0;
      else if (pick < 7)
        value[14:10] = 5'd0;
      else if (pick < 10)
        value[14:0] = 15'h7C00;
      else if (pick < 13) begin
        value[14:10] = 5'd31;
        if (value[9:0] == 0)
          value[0] = 1'b1;
      end
      else if (pick < 22)
        value[14:10] = 5'(random_range(1, 30));
      else
        value[14:10] = 5'(random_range(7, 23));
      return value;
    endfunction

    static function bit [255:0] random_beat();
      bit [255:0] beat;
      for (int part = 0; part < 16; part++)
        beat[16*part +: 16] = random_half();
      return beat;
    endfunction

    // lane arithmetic

    static function half_t half_decode(bit [15:0] x);
      half_t h;
      h.sign = x[15];
      h.exponent = x[14:10];
      h.significand = {1'b1, x[9:0]};
      h.nan = 1'b0;
      h.inf = 1'b0;
      if (x[14:10] == 5'd0) begin
        h.exponent = 5'd0;
        h.significand = 11'd0;
      end
      else if (x[14:10] == 5'd31) begin
        h.significand = 11'd0;
        h.nan = x[9:0] != 0;
        h.inf = x[9:0] == 0;
      end
      return h;
    endfunction

    static function void pre_add(half_t x, half_t y, bit subtract,
                                    output bit sign, output int exponent, output int magnitude);
      int x_exp = int'(x.exponent);
      int y_exp = int'(y.exponent);
      int x_mag = int'(x.significand);
      int y_mag = int'(y.significand);
      int sum;
      exponent = (x_exp > y_exp) ? x_exp : y_exp;
      if (x_exp < y_exp)
        x_mag = (y_exp - x_exp >= 11) ? 0 : (x_mag >> (y_exp - x_exp));
      if (y_exp < x_exp)
        y_mag = (x_exp - y_exp >= 11) ? 0 : (y_mag >> (x_exp - y_exp));
      sum = (x.sign ? -x_mag : x_mag) + ((y.sign ^ subtract) ? -y_mag : y_mag);
      sign = sum < 0;
      magnitude = (sum < 0) ? -sum : sum;
    endfunction

    // signed term in units of 2^-48, two's complement in 96 bits
    static function bit [95:0] product_term(half_t x, bit pre_sign, int pre_exp, int pre_mag, bit negate);
      bit [95:0] magnitude;
      if (x.significand == 0 || pre_mag == 0)
        return 96'd0;
      magnitude = 96'(x.significand) * 96'(pre_mag);
      magnitude = magnitude << (int'(x.exponent) + pre_exp - 2);
      return (x.sign ^ pre_sign ^ negate) ? -magnitude : magnitude;
    endfunction

    static function bit [95:0] addend_term(half_t c);
      bit [95:0] magnitude;
      if (c.significand == 0)
        return 96'd0;
      magnitude = 96'(c.significand) << (int'(c.exponent) + 23);
      return c.sign ? -magnitude : magnitude;
    endfunction

    static function bit [15:0] round_half(bit [95:0] sum);
      bit negative = sum[95];
      bit [95:0] magnitude = negative ? -sum : sum;
      int top = 0;
      int shift;
      int power;
      bit [95:0] kept;
      bit guard;
      bit sticky;
      if (magnitude == 0)
        return 16'h0000;
      for (int bit_index = 0; bit_index < 96; bit_index++)
        if (magnitude[bit_index])
          top = bit_index;
      power = top - 58;
      if (top <= 10)
        kept = magnitude << (10 - top);
      else begin
        shift = top - 10;
        kept = magnitude >> shift;
        guard = magnitude[shift - 1];
        sticky = (magnitude & ((96'd1 << (shift - 1)) - 96'd1)) != 0;
        if (guard && (sticky || kept[0]))
          kept = kept + 1;
        if (kept == 96'd2048) begin
          kept = 96'd1024;
          power = power + 1;
        end
      end
      if (power >= 6)
        return {negative, 15'h7C00};
      if (power <= -25)
        return {negative, 15'h0000};
      return {negative, 5'(power + 25), 10'(kept - 96'd1024)};
    endfunction

    static function bit [31:0] lane_fma(bit [31:0] a, bit [31:0] b, bit [31:0] c,
                                            bit conj_a, bit conj_b, bit negate, bit zero_c);
      half_t ar = half_decode(a[15:0]);
      half_t ai = half_decode(a[31:16] ^ {conj_a, 15'h0});
      half_t br = half_decode(b[15:0]);
      half_t bi = half_decode(b[31:16] ^ {conj_b, 15'h0});
      half_t cr = half_decode(zero_c ? 16'h0 : c[15:0]);
      half_t ci = half_decode(zero_c ? 16'h0 : c[31:16]);
      bit operand_nan = ar.nan | ai.nan | br.nan | bi.nan;
      bit operand_inf = ar.inf | ai.inf | br.inf | bi.inf;
      bit p1_sign, p2_sign, p3_sign;
      int p1_exp, p2_exp, p3_exp;
      int p1_mag, p2_mag, p3_mag;
      bit [95:0] k1, k2, k3;
      bit [15:0] real_part, imag_part;

      pre_add(ar, ai, 1'b0, p1_sign, p1_exp, p1_mag);
      pre_add(bi, br, 1'b1, p2_sign, p2_exp, p2_mag);
      pre_add(br, bi, 1'b0, p3_sign, p3_exp, p3_mag);
      k1 = product_term(br, p1_sign, p1_exp, p1_mag, negate);
      k2 = product_term(ar, p2_sign, p2_exp, p2_mag, negate);
      k3 = product_term(ai, p3_sign, p3_exp, p3_mag, negate);

      if (operand_nan || cr.nan || operand_inf)
        real_part = QUIET_NAN;
      else if (cr.inf)
        real_part = {cr.sign, 15'h7C00};
      else
        real_part = round_half(k1 - k3 + addend_term(cr));

      if (operand_nan || ci.nan || operand_inf)
        imag_part = QUIET_NAN;
      else if (ci.inf)
        imag_part = {ci.sign, 15'h7C00};
      else
        imag_part = round_half(k1 + k2 + addend_term(ci));

      return {imag_part, real_part};
    endfunction

    static function bit [63:0] word_fma(bit [63:0] a, bit [63:0] b, bit [63:0] c,
                                            bit conj_a, bit conj_b, bit negate, bit zero_c);
      return {lane_fma(a[63:32], b[63:32], c[63:32], conj_a, conj_b, negate, zero_c),
              lane_fma(a[31:0], b[31:0], c[31:0], conj_a, conj_b, negate, zero_c)};
    endfunction

    // lane vectors from the python model, first line a comment
    static function int check_lane_vectors(string path, output int vectors);
      int file;
      int mismatches = 0;
      string line;
      bit [31:0] a, b, c, d, got;
      bit [3:0] flags;
      vectors = 0;
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("lane vectors: cannot open %s", path);
        return -1;
      end
      while ($fgets(line, file) > 0) begin
        if (line.len() < 2 || line.substr(0, 1) == "//")
          continue;
        if ($sscanf(line, "%h %h %h %h %h", a, b, c, flags, d) != 5) begin
          if (mismatches < 8)
            $display("lane vectors: unreadable line '%s'", line);
          mismatches++;
          continue;
        end
        got = lane_fma(a, b, c, flags[0], flags[1], flags[2], flags[3]);
        if (got != d) begin
          if (mismatches < 8)
            $display("lane vectors: a=%h b=%h c=%h flags=%h expected %h model %h", a, b, c, flags, d, got);
          mismatches++;
        end
        vectors++;
      end
      $fclose(file);
      return mismatches;
    endfunction

    // operation encoding

    static function bit [63:0] encode(bit [2:0] kind, bit [3:0] mask, int vl);
      bit [63:0] op = 64'd0;
      op[63:61] = kind;
      op[60:57] = mask;
      op[56:53] = 4'(vl / 8 - 1);
      return op;
    endfunction

    static function bit [63:0] op_fma(bit [3:0] mask, int vl, int vd, int va, int vb, int vc,
                                         bit conj_a = 0, bit conj_b = 0, bit negate = 0, bit zero_c = 0);
      bit [63:0] op = encode(KIND_FMA, mask, vl);
      op[4:0] = 5'(vd);
      op[9:5] = 5'(va);
      op[14:10] = 5'(vb);
      op[19:15] = 5'(vc);
      op[20] = conj_a;
      op[21] = conj_b;
      op[22] = negate;
      op[23] = zero_c;
      return op;
    endfunction

    static function bit [63:0] op_load(bit [3:0] mask, int vl, int vd, bit from_buffer = 0, int addr = 0);
      bit [63:0] op = encode(KIND_LOAD, mask, vl);
      op[4:0] = 5'(vd);
      op[24] = from_buffer;
      op[40:32] = 9'(addr);
      return op;
    endfunction

    static function bit [63:0] op_store(bit [3:0] mask, int vl, int vs, bit to_buffer = 0, int addr = 0);
      bit [63:0] op = encode(KIND_STORE, mask, vl);
      op[9:5] = 5'(vs);
      op[24] = to_buffer;
      op[40:32] = 9'(addr);
      return op;
    endfunction

    static function bit [63:0] op_buf_in(int vl, int addr);
      bit [63:0] op = encode(KIND_BUF_IN, 4'hF, vl);
      op[40:32] = 9'(addr);
      return op;
    endfunction

    static function bit [63:0] op_buf_out(int vl, int addr);
      bit [63:0] op = encode(KIND_BUF_OUT, 4'hF, vl);
      op[40:32] = 9'(addr);
      return op;
    endfunction

    static function int op_words(bit [63:0] op);
      return int'(op[56:53]) + 1;
    endfunction

    static function bit op_illegal(bit [63:0] op);
      bit [2:0] kind = op[63:61];
      if (kind == 3'd0 || kind == 3'd6 || kind == 3'd7)
        return 1'b1;
      return (kind == KIND_FMA || kind == KIND_LOAD || kind == KIND_STORE) && op[60:57] == 4'd0;
    endfunction

    static function bit op_takes_ingress(bit [63:0] op);
      if (op_illegal(op))
        return 1'b0;
      return op[63:61] == KIND_BUF_IN || (op[63:61] == KIND_LOAD && !op[24]);
    endfunction

    static function string op_text(bit [63:0] op);
      string names[8] = '{"ILLEGAL0", "FMA", "LOAD", "STORE", "BUF_IN", "BUF_OUT", "ILLEGAL6", "ILLEGAL7"};
      return $sformatf("%s mask=%h vl=%0d vd=%0d va=%0d vb=%0d vc=%0d flags=%b buf=%b addr=%0d (%h)",
                       names[op[63:61]], op[60:57], 8 * op_words(op), op[4:0], op[9:5], op[14:10], op[19:15],
                       op[23:20], op[24], op[40:32], op);
    endfunction

    // operation-level model

    static bit [63:0] reg_data [SLICES][REGS][WORDS];
    static bit reg_defined [SLICES][REGS][WORDS];
    static bit [255:0] buffer_data [BEATS];
    static bit [3:0] buffer_defined [BEATS];

    static egress_beat_t expected_beats [$];
    static ingress_beat_t ingress_beats [$];
    static unsettled_t unsettled [$];

    static bit [31:0] ctrl;
    static bit illegal;
    static bit framing;
    static bit [63:0] err_op;
    static bit [31:0] op_count;
    static bit [31:0] bist_status;
    static bit bist_running;
    static string fault;

    static function void init();
      for (int s = 0; s < SLICES; s++)
        for (int v = 0; v < REGS; v++)
          for (int w = 0; w < WORDS; w++) begin
            reg_data[s][v][w] = 64'd0;
            reg_defined[s][v][w] = 1'b0;
          end
      for (int b = 0; b < BEATS; b++) begin
        buffer_data[b] = 256'd0;
        buffer_defined[b] = 4'd0;
      end
      expected_beats.delete();
      ingress_beats.delete();
      unsettled.delete();
      fault = "";
      registers_reset();
    endfunction

    static function void registers_reset();
      ctrl = CTRL_RESET;
      illegal = 1'b0;
      framing = 1'b0;
      err_op = 64'd0;
      op_count = 32'd0;
      bist_status = 32'd0;
      bist_running = 1'b0;
    endfunction

    // nothing queued or in flight, so only BIST holds busy up
    static function bit [31:0] status_idle();
      return {28'd0, 1'b1, bist_running, framing, illegal};
    endfunction

    static function void take_ingress(int beat, int words, output bit [255:0] data);
      ingress_beat_t taken;
      if (ingress_beats.size() == 0) begin
        fault = "model has no ingress beat for a stream operation";
        data = 256'd0;
        return;
      end
      taken = ingress_beats.pop_front();
      if (taken.last != (beat == words - 1))
        framing = 1'b1;
      data = taken.data;
    endfunction

    static function void accept(bit [63:0] op, int seq);
      bit [2:0] kind = op[63:61];
      bit [3:0] mask = op[60:57];
      int words = op_words(op);
      int vd = int'(op[4:0]);
      int va = int'(op[9:5]);
      int vb = int'(op[14:10]);
      int vc = int'(op[19:15]);
      int addr = int'(op[40:32]);
      bit [255:0] beat;
      bit [3:0] defined;
      int row;
      egress_beat_t out_beat;
      unsettled_t entry;

      op_count = op_count + 1;
      if (op_illegal(op)) begin
        if (!illegal)
          err_op = op;
        illegal = 1'b1;
        return;
      end
      entry.op = op;
      entry.seq = seq;
      unsettled.push_back(entry);

      case (kind)
        KIND_FMA:
          for (int s = 0; s < SLICES; s++)
            if (mask[s])
              for (int w = 0; w < words; w++) begin
                reg_data[s][vd][w] = word_fma(reg_data[s][va][w], reg_data[s][vb][w], reg_data[s][vc][w],
                                              op[20], op[21], op[22], op[23]);
                reg_defined[s][vd][w] = reg_defined[s][va][w] & reg_defined[s][vb][w] &
                                        (op[23] | reg_defined[s][vc][w]);
              end
        KIND_LOAD:
          for (int k = 0; k < words; k++) begin
            row = (addr + k) % BEATS;
            if (op[24]) begin
              beat = buffer_data[row];
              defined = buffer_defined[row];
            end
            else begin
              take_ingress(k, words, beat);
              defined = 4'hF;
            end
            for (int s = 0; s < SLICES; s++)
              if (mask[s]) begin
                reg_data[s][vd][k] = beat[64*s +: 64];
                reg_defined[s][vd][k] = defined[s];
              end
          end
        KIND_STORE:
          for (int k = 0; k < words; k++) begin
            beat = 256'd0;
            defined = 4'hF;
            for (int s = 0; s < SLICES; s++)
              if (mask[s]) begin
                beat[64*s +: 64] = reg_data[s][va][k];
                defined[s] = reg_defined[s][va][k];
              end
            if (op[24]) begin
              row = (addr + k) % BEATS;
              buffer_data[row] = beat;
              buffer_defined[row] = defined;
            end
            else begin
              out_beat.data = beat;
              out_beat.defined = defined;
              out_beat.last = k == words - 1;
              out_beat.op_seq = seq;
              out_beat.beat = k;
              expected_beats.push_back(out_beat);
            end
          end
        KIND_BUF_IN:
          for (int k = 0; k < words; k++) begin
            row = (addr + k) % BEATS;
            take_ingress(k, words, beat);
            buffer_data[row] = beat;
            buffer_defined[row] = 4'hF;
          end
        KIND_BUF_OUT:
          for (int k = 0; k < words; k++) begin
            row = (addr + k) % BEATS;
            out_beat.data = buffer_data[row];
            out_beat.defined = buffer_defined[row];
            out_beat.last = k == words - 1;
            out_beat.op_seq = seq;
            out_beat.beat = k;
            expected_beats.push_back(out_beat);
          end
        default: ;
      endcase
    endfunction

    // operations accepted before seq are known to be complete
    static function void settle(int seq);
      while (unsettled.size() > 0 && unsettled[0].seq < seq)
        void'(unsettled.pop_front());
    endfunction

    static function void forget_writes(bit [63:0] op);
      bit [3:0] mask = op[60:57];
      int words = op_words(op);
      int addr = int'(op[40:32]);
      case (op[63:61])
        KIND_FMA, KIND_LOAD:
          for (int s = 0; s < SLICES; s++)
            if (mask[s])
              for (int w = 0; w < words; w++)
                reg_defined[s][op[4:0]][w] = 1'b0;
        KIND_STORE:
          if (op[24])
            for (int k = 0; k < words; k++)
              buffer_defined[(addr + k) % BEATS] = 4'd0;
        KIND_BUF_IN:
          for (int k = 0; k < words; k++)
            buffer_defined[(addr + k) % BEATS] = 4'd0;
        default: ;
      endcase
    endfunction

    // an operation cut by the core reset leaves its destination undefined
    static function void core_reset();
      foreach (unsettled[i])
        forget_writes(unsettled[i].op);
      unsettled.delete();
      expected_beats.delete();
      registers_reset();
    endfunction

    // March C- leaves zeros, except where an operation that was taken before may still write
    static function void bist();
      bist_running = 1'b1;
      for (int s = 0; s < SLICES; s++)
        for (int v = 0; v < REGS; v++)
          for (int w = 0; w < WORDS; w++) begin
            reg_data[s][v][w] = 64'd0;
            reg_defined[s][v][w] = 1'b1;
          end
      for (int b = 0; b < BEATS; b++) begin
        buffer_data[b] = 256'd0;
        buffer_defined[b] = 4'hF;
      end
      foreach (unsettled[i])
        forget_writes(unsettled[i].op);
      foreach (expected_beats[i])
        expected_beats[i].defined = 4'd0;
    endfunction

    static function void bist_end(bit [31:0] status);
      bist_status = status;
      bist_running = 1'b0;
    endfunction

    static function int defined_words();
      int count = 0;
      for (int s = 0; s < SLICES; s++)
        for (int v = 0; v < REGS; v++)
          for (int w = 0; w < WORDS; w++)
            count += reg_defined[s][v][w];
      return count;
    endfunction

    // fma start times by the dispatch rules, in cycles of an fma-only stream

    static issued_t timing_history [$];
    static bit [3:0] timing_reads [int];
    static int timing_free;

    static function void timing_reset();
      timing_history.delete();
      timing_reads.delete();
      timing_free = 0;
    endfunction

    static function bit skews_fit(int va, int vb, int vc, bit zero_c, int db, int dc);
      if (vb == va ? db != 0 : (va & 3) == ((vb - db) & 3))
        return 1'b0;
      if (zero_c)
        return 1'b1;
      if (vc == va ? dc != 0 : (va & 3) == ((vc - dc) & 3))
        return 1'b0;
      if (vc == vb ? dc != db : ((vb - db) & 3) == ((vc - dc) & 3))
        return 1'b0;
      return 1'b1;
    endfunction

    static function bit [3:0] fma_banks(int va, int vb, int vc, bit zero_c, int words, int db, int dc, int k);
      bit [3:0] banks = 4'd0;
      if (k >= 0 && k < words)
        banks[(va + k) & 3] = 1'b1;
      if (k - db >= 0 && k - db < words)
        banks[(vb + k - db) & 3] = 1'b1;
      if (!zero_c && k - dc >= 0 && k - dc < words)
        banks[(vc + k - dc) & 3] = 1'b1;
      return banks;
    endfunction

    static function bit distances_hold(bit [63:0] op, int start);
      bit [3:0] mask = op[60:57];
      bit zero_c = op[23];
      int distance;
      foreach (timing_history[i]) begin
        distance = start - timing_history[i].start;
        if (distance >= 10 || (timing_history[i].mask & mask) == 0)
          continue;
        if (timing_history[i].vd == op[9:5] || timing_history[i].vd == op[14:10])
          return 1'b0;
        if (!zero_c && timing_history[i].vd == op[19:15] && distance != 6)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    static function int timing_fma(bit [63:0] op);
      int va = int'(op[9:5]);
      int vb = int'(op[14:10]);
      int vc = int'(op[19:15]);
      bit zero_c = op[23];
      int words = op_words(op);
      int start = timing_free;
      int db;
      int dc;
      bit found = 1'b0;
      bit clash;
      bit [3:0] banks;
      issued_t entry;

      while (!found) begin
        if (distances_hold(op, start))
          for (int choice = 0; choice < 6 && !found; choice++) begin
            db = choice / 3;
            dc = choice % 3;
            if (!skews_fit(va, vb, vc, zero_c, db, dc))
              continue;
            clash = 1'b0;
            for (int k = 0; k < 3; k++)
              if (timing_reads.exists(start + k) &&
                  (timing_reads[start + k] & fma_banks(va, vb, vc, zero_c, words, db, dc, k)) != 0)
                clash = 1'b1;
            found = !clash;
          end
        if (!found)
          start++;
      end

      for (int k = 0; k < words + 2; k++) begin
        banks = fma_banks(va, vb, vc, zero_c, words, db, dc, k);
        if (timing_reads.exists(start + k))
          timing_reads[start + k] = timing_reads[start + k] | banks;
        else
          timing_reads[start + k] = banks;
      end
      entry.start = start;
      entry.vd = op[4:0];
      entry.mask = op[60:57];
      timing_history.push_back(entry);
      while (timing_history.size() > 12)
        void'(timing_history.pop_front());
      timing_free = start + words;
      return start;
    endfunction

  endclass

endpackage
