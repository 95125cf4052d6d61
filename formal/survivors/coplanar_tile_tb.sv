// Coplanar verdicts of one tile

module coplanar_tile_tb;

    localparam int MAX_PAIRS = 8192;
    localparam int RESULT_TIMEOUT = 500;

    logic        clk;
    logic        rst;
    logic        load_valid;
    logic [4:0]  load_addr;
    logic [95:0] load_data;
    logic        issue_valid;
    logic [1:0]  issue_slot;
    logic [1:0]  issue_tag;
    logic        result_valid;
    logic [1:0]  result_slot;
    logic [1:0]  result_tag;
    logic        result_hit;
    logic        result_full;
    logic        result_canceled;
    logic        scan_out;

    np_tile dut (
        .clk            (clk),
        .rst            (rst),
        .load_valid     (load_valid),
        .load_addr      (load_addr),
        .load_data      (load_data),
        .issue_valid    (issue_valid),
        .issue_slot     (issue_slot),
        .issue_tag      (issue_tag),
        .cancel_valid   (1'b0),
        .cancel_tag     (2'd0),
        .result_valid   (result_valid),
        .result_slot    (result_slot),
        .result_tag     (result_tag),
        .result_hit     (result_hit),
        .result_full    (result_full),
        .result_canceled(result_canceled),
        .scan_en        (1'b0),
        .scan_in        (1'b0),
        .scan_out       (scan_out)
    );

    logic [303:0] pair_mem [MAX_PAIRS];
    string        pair_file;
    int           pair_count;
    int           errors;
    int           hits;

    initial begin
        clk = 1'b0;
        forever #1 clk = ~clk;
    end

    // Drive inputs away from the rising edge
    task automatic tick();
        @(posedge clk);
        #0.5;
    endtask

    initial begin
        if (!$value$plusargs("pairs=%s", pair_file) || !$value$plusargs("count=%d", pair_count)) begin
            $display("SIM FAIL: +pairs and +count are required");
            $finish;
        end
        $readmemh(pair_file, pair_mem, 0, pair_count - 1);
        rst = 1'b1;
        load_valid = 1'b0;
        load_addr = '0;
        load_data = '0;
        issue_valid = 1'b0;
        issue_slot = '0;
        issue_tag = '0;
        repeat (16) tick();
        rst = 1'b0;
        tick();

        for (int index = 0; index < pair_count; index++) begin
            int waited;

            // Load slot 0 in three beats, then start its test
            for (int beat = 0; beat < 3; beat++) begin
                load_valid = 1'b1;
                load_addr = 5'(2 * beat);
                load_data = pair_mem[index][96 * beat +: 96];
                tick();
            end
            load_valid = 1'b0;
            tick();
            issue_valid = 1'b1;
            issue_slot = 2'd0;
            issue_tag = 2'(index);
            tick();
            issue_valid = 1'b0;

            // Wait for the verdict and compare it with the model's
            waited = 0;
            while (!result_valid && waited < RESULT_TIMEOUT) begin
                tick();
                waited++;
            end
            if (!result_valid) begin
                $display("SIM FAIL: pair %0d has no result after %0d cycles", index, RESULT_TIMEOUT);
                $finish;
            end
            $display("pair %0d hit %0d full %0d", index, result_hit, result_full);
            if (result_hit !== pair_mem[index][288] || result_full !== pair_mem[index][289]) begin
                errors++;
                if (errors <= 10)
                    $display("mismatch: pair %0d gave hit %0d full %0d, model hit %0d full %0d", index,
                             result_hit, result_full, pair_mem[index][288], pair_mem[index][289]);
            end
            hits += int'(result_hit);
            tick();
            if (index % 500 == 499)
                $display("progress: %0d pairs", index + 1);
        end

        $display("pairs %0d, hits %0d, differing from the model %0d", pair_count, hits, errors);
        if (errors == 0)
            $display("SIM PASS");
        else
            $display("SIM FAIL");
        $finish;
    end

endmodule
