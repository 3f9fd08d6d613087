module tb;

    localparam int LATENCY = 6;

    logic        clk;
    logic        rst_n;
    logic        scan_en;
    logic        in_valid;
    logic [31:0] in_a;
    logic [31:0] in_b;
    logic        in_neg;
    logic [31:0] in_c;
    logic        out_valid;
    logic [31:0] out_d;

    cfma_lane dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (in_valid),
        .in_a      (in_a),
        .in_b      (in_b),
        .in_neg    (in_neg),
        .in_c      (in_c),
        .out_valid (out_valid),
        .out_d     (out_d)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    // vector file
    logic [31:0] vec_a[$];
    logic [31:0] vec_b[$];
    logic [31:0] vec_c[$];
    logic [3:0]  vec_flags[$];
    logic [31:0] vec_d[$];

    task automatic give_up(input string reason);
        $display("%s", reason);
        $display("0 passed, 1 failed");
        $fatal(1, "%s", reason);
    endtask

    task automatic load_vectors(input string path);
        int          fd;
        int          count;
        string       line;
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;
        logic [31:0] flags;
        logic [31:0] d;
        fd = $fopen(path, "r");
        if (fd == 0)
            give_up({"cannot open ", path});
        while (!$feof(fd)) begin
            line = "";
            void'($fgets(line, fd));
            if (line.len() < 2 || line.substr(0, 1) == "//")
                continue;
            count = $sscanf(line, "%h %h %h %h %h", a, b, c, flags, d);
            if (count != 5 || flags > 15)
                give_up({"bad vector line: ", line});
            vec_a.push_back(a);
            vec_b.push_back(b);
            vec_c.push_back(c);
            vec_flags.push_back(flags[3:0]);
            vec_d.push_back(d);
        end
        $fclose(fd);
    endtask

    // scoreboard
    logic [31:0] want_d[$];
    int          want_index[$];
    longint      want_cycle[$];
    longint      cycle;
    int          passed;
    int          failed;
    int          issue_index;

    initial begin
        cycle  = 0;
        passed = 0;
        failed = 0;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // an issue is recorded on the edge that samples it
    always @(posedge clk) begin
        if (rst_n === 1'b1 && in_valid === 1'b1) begin
            want_d.push_back(vec_d[issue_index]);
            want_index.push_back(issue_index);
            want_cycle.push_back(cycle);
        end
    end

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            want_d.delete();
            want_index.delete();
            want_cycle.delete();
        end else if (out_valid !== 1'b0) begin
            if (want_d.size() == 0) begin
                failed++;
                $display("unexpected output %08h, valid %b, at cycle %0d", out_d, out_valid, cycle);
            end else begin
                if (out_valid !== 1'b1 || out_d !== want_d[0] || cycle != want_cycle[0] + longint'(LATENCY)) begin
                    failed++;
                    if (failed <= 20)
                        $display("vector %0d: got %08h at cycle %0d, want %08h at cycle %0d",
                                 want_index[0], out_d, cycle, want_d[0], want_cycle[0] + longint'(LATENCY));
                end else begin
                    passed++;
                end
                void'(want_d.pop_front());
                void'(want_index.pop_front());
                void'(want_cycle.pop_front());
            end
        end
    end

    // stimulus on the falling edge, c two cycles behind a and b
    logic [31:0] c_stage1;
    logic [31:0] c_stage2;

    task automatic drive(input bit send, input int index);
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;
        logic [3:0]  flags;
        if (send) begin
            a     = vec_a[index];
            b     = vec_b[index];
            c     = vec_c[index];
            flags = vec_flags[index];
            if (flags[0])
                a[31] = ~a[31];
            if (flags[1])
                b[31] = ~b[31];
            if (flags[3])
                c = '0;
            in_valid = 1'b1;
            in_a     = a;
            in_b     = b;
            in_neg   = flags[2];
        end else begin
            c        = $urandom;
            in_valid = 1'b0;
            in_a     = $urandom;
            in_b     = $urandom;
            in_neg   = 1'($urandom);
        end
        in_c        = c_stage2;
        c_stage2    = c_stage1;
        c_stage1    = c;
        issue_index = index;
    endtask

    string path;
    int    total;
    int    sent;

    initial begin
        rst_n    = 1'b0;
        scan_en  = 1'b0;
        c_stage1 = '0;
        c_stage2 = '0;
        drive(1'b0, 0);

        if (!$value$plusargs("vectors=%s", path))
            path = "tests/cases/lane_vectors.hex";
        load_vectors(path);
        total = vec_d.size();
        $display("%0d vectors from %s", total, path);
        if (total == 0)
            give_up("no vectors");

        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // back to back first, then bubbles and scan enable
        sent = 0;
        while (sent < total) begin
            @(negedge clk);
            if (sent < total / 4 || $urandom_range(3) != 0) begin
                drive(1'b1, sent);
                sent++;
            end else begin
                drive(1'b0, sent);
            end
            if (sent >= total / 2)
                scan_en = ($urandom_range(7) == 0);
        end

        // an issue cut off by reset never comes out
        repeat (LATENCY + 2) begin
            @(negedge clk);
            drive(1'b0, 0);
        end
        @(negedge clk);
        drive(1'b1, 0);
        @(negedge clk);
        drive(1'b0, 0);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (2 * LATENCY) begin
            @(negedge clk);
            drive(1'b0, 0);
        end

        if (want_d.size() != 0) begin
            $display("%0d results missing", want_d.size());
            failed += want_d.size();
        end
        if (passed + failed < total) begin
            $display("only %0d of %0d vectors checked", passed + failed, total);
            failed += total - passed - failed;
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "lane results differ");
        $finish;
    end

endmodule
