  // shift clock, 10 ns
  always #5 clk = ~clk;

  logic [SCAN_BITS-1:0] shifted [ROUNDS + 1][SHIFTS];
  logic [SCAN_BITS-1:0] gated_out [ROUNDS];
  logic [FLOPS-1:0] before_d [ROUNDS];
  logic [FLOPS-1:0] before_qn [ROUNDS];
  logic [FLOPS-1:0] pulsed [ROUNDS];

  int errors = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= 20)
      $display("FAIL %s", message);
  endfunction

  // Each round loads a pattern while the previous capture leaves, then captures once. Inputs
  // change on the falling edge and scan_out is sampled 1 ns before the rising edge, so sample n
  // of a round holds the state after n shift edges.
  initial begin : run
    for (int r = 0; r <= ROUNDS; r++) begin
      scan_en = 1'b1;
      apply_inputs(r);
      for (int n = 0; n < SHIFTS; n++) begin
        for (int c = 0; c < CHAINS; c++)
          scan_in[PORT[c]] = r < ROUNDS ? PATTERN[r * CHAINS + c][n] : 1'b0;
        #4;
        shifted[r][n] = scan_out;
        #6;
      end
      if (r == ROUNDS)
        break;

      // capture, with the flops' clocks sampled while clk is high
      scan_en = 1'b0;
      #4;
      before_d[r] = flop_d();
      before_qn[r] = flop_qn();
      gated_out[r] = scan_out;
      #4;
      pulsed[r] = flop_clk();
      #2;
    end
    check();
    $finish;
  end

  task automatic check();
    int flop;
    int length;
    int flush_bits = 0;
    int flush_bad;
    int load_bad;
    int capture_bad;
    int captured = 0;
    int held = 0;
    int unknown_values = 0;
    int unknown_clocks = 0;
    int chain_clocked;
    int clocked_once = 0;
    logic expected;
    logic [FLOPS-1:0] ever_clocked = '0;

    for (int c = 0; c < CHAINS; c++) begin
      length = LENGTH[c];
      flush_bad = 0;
      load_bad = 0;
      capture_bad = 0;
      chain_clocked = 0;
      for (int r = 0; r < ROUNDS; r++) begin

        // flush
        for (int n = length; n < SHIFTS; n++)
          if (shifted[r][n][PORT[c]] !== (PATTERN[r * CHAINS + c][n - length] ^ POLARITY[c]))
            flush_bad++;
        flush_bits += SHIFTS - length;

        // state after the load
        for (int k = 0; k < length; k++) begin
          flop = FIRST[c] + k;
          if (~before_qn[r][flop] !== (PATTERN[r * CHAINS + c][SHIFTS - 1 - k] ^ IN_PARITY[flop])) begin
            load_bad++;
            if (load_bad == 1)
              report($sformatf("chain %0d round %0d: flop %0d (%s) loaded %b", PORT[c], r, k + 1,
                               flop_name[flop], ~before_qn[r][flop]));
          end
        end

        if (gated_out[r][PORT[c]] !== 1'b0)
          report($sformatf("chain %0d: scan_out %b while scan_en is low", PORT[c], gated_out[r][PORT[c]]));

        // capture: a clocked flop takes D, one behind a closed gate keeps its bit
        for (int j = 0; j < length; j++) begin
          flop = FIRST[c] + length - 1 - j;
          if (pulsed[r][flop] === 1'b1) begin
            expected = before_d[r][flop];
            ever_clocked[flop] = 1'b1;
          end
          else if (pulsed[r][flop] === 1'b0) begin
            expected = ~before_qn[r][flop];
            held++;
          end
          else begin
            unknown_clocks++;
            continue;
          end
          captured++;
          if ($isunknown(expected))
            unknown_values++;
          if (shifted[r + 1][j][PORT[c]] !== (expected ^ OUT_PARITY[flop])) begin
            capture_bad++;
            if (capture_bad == 1)
              report($sformatf("chain %0d round %0d: flop %0d (%s) unloaded %b, expected %b", PORT[c], r,
                               length - j, flop_name[flop], shifted[r + 1][j][PORT[c]] ^ OUT_PARITY[flop],
                               expected));
          end
        end
      end
      if (flush_bad)
        report($sformatf("chain %0d: %0d of %0d flush bits differ", PORT[c], flush_bad,
                         ROUNDS * (SHIFTS - length)));
      for (int k = 0; k < length; k++)
        chain_clocked += ever_clocked[FIRST[c] + k];
      clocked_once += chain_clocked;

      $display("chain %0d: %0d flops, %s, flush %0d/%0d, load %0d/%0d, capture %0d/%0d, %0d flops clocked in a capture",
               PORT[c], length, POLARITY[c] ? "inverting" : "non-inverting",
               ROUNDS * (SHIFTS - length) - flush_bad, ROUNDS * (SHIFTS - length),
               ROUNDS * length - load_bad, ROUNDS * length, ROUNDS * length - capture_bad, ROUNDS * length,
               chain_clocked);
    end

    $display("scan: %0d chains, %0d flops, %0d rounds, %0d flush bits, %0d captures (%0d held by a closed gate, %0d X, %0d with an unknown clock), %0d flops clocked in a capture, %0d failed",
             CHAINS, FLOPS, ROUNDS, flush_bits, captured, held, unknown_values, unknown_clocks,
             clocked_once, errors);
    if (errors != 0) begin
      $error("scan shift failed");
      $display("SCAN FAIL");
    end
    else
      $display("SCAN PASS");
  endtask
