// Tile reset check on the gate netlist

`timescale 1ps/1ps

module np_tile_xreset_tb;

    // The clock period is 937.5 ps, rounded to the simulation's 1 ps step
    localparam int CLOCK_PERIOD = 938;
    localparam int RESET_CYCLES = 16;
    localparam int EDGES_TO_RESET = 3;
    localparam int CHECK_CYCLES = 32;

    logic        clk;
    logic        rst;
    logic        load_valid;
    logic [4:0]  load_addr;
    logic [95:0] load_data;
    logic        issue_valid;
    logic [1:0]  issue_slot;
    logic [1:0]  issue_tag;
    logic        cancel_valid;
    logic [1:0]  cancel_tag;
    wire         result_valid;
    wire  [1:0]  result_slot;
    wire  [1:0]  result_tag;
    wire         result_hit;
    wire         result_full;
    wire         result_canceled;
    logic        scan_en;
    logic        scan_in;
    wire         scan_out;

    int errors;
    int checked_cycles;

    np_tile dut (
        .clk            (clk),
        .rst            (rst),
        .load_valid     (load_valid),
        .load_addr      (load_addr),
        .load_data      (load_data),
        .issue_valid    (issue_valid),
        .issue_slot     (issue_slot),
        .issue_tag      (issue_tag),
        .cancel_valid   (cancel_valid),
        .cancel_tag     (cancel_tag),
        .result_valid   (result_valid),
        .result_slot    (result_slot),
        .result_tag     (result_tag),
        .result_hit     (result_hit),
        .result_full    (result_full),
        .result_canceled(result_canceled),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    `include "reset_checks.svh"

    initial clk = 1'b0;
    always #(CLOCK_PERIOD / 2) clk = ~clk;

    // Compare one output with its expected value, reporting each output once a phase
    string reported[$];

    task automatic expect_value(input string name, input logic [1:0] value, input logic [1:0] expected,
                                input string phase);
        bit seen;

        if ($isunknown(value) || value !== expected) begin
            errors++;
            seen = 1'b0;
            foreach (reported[i]) if (reported[i] == {phase, name}) seen = 1'b1;
            if (!seen) begin
                reported.push_back({phase, name});
                if ($isunknown(value)) begin
                    $display("FAIL %s: %s is unknown, first at %0t ps", phase, name, $time);
                end else begin
                    $display("FAIL %s: %s is %0h, expected %0h, first at %0t ps", phase, name, value,
                             expected, $time);
                end
            end
        end
    endtask

    // The result port is idle with every field at its reset value of 0
    task automatic check_outputs(input string phase);
        expect_value("result_valid", 2'(result_valid), 2'd0, phase);
        expect_value("result_slot", result_slot, 2'd0, phase);
        expect_value("result_tag", result_tag, 2'd0, phase);
        expect_value("result_hit", 2'(result_hit), 2'd0, phase);
        expect_value("result_full", 2'(result_full), 2'd0, phase);
        expect_value("result_canceled", 2'(result_canceled), 2'd0, phase);
        checked_cycles++;
    endtask

    initial begin
        int unknown_flops;

        errors = 0;
        checked_cycles = 0;

        // Hold the inputs idle and functional mode from time zero
        rst = 1'b1;
        load_valid = 1'b0;
        load_addr = '0;
        load_data = '0;
        issue_valid = 1'b0;
        issue_slot = '0;
        issue_tag = '0;
        cancel_valid = 1'b0;
        cancel_tag = '0;
        scan_en = 1'b0;
        scan_in = 1'b0;
        $display("xreset np_tile: every flop starts unknown, rst held for %0d cycles", RESET_CYCLES);

        // Check the outputs in reset from the third edge on
        for (int edge_count = 1; edge_count <= RESET_CYCLES; edge_count++) begin
            @(posedge clk);
            @(negedge clk);
            if (edge_count >= EDGES_TO_RESET) check_outputs("in reset");
        end
        rst = 1'b0;
        $display("xreset np_tile: rst released at %0t ps, %0d cycles checked in reset", $time, checked_cycles);

        // Check the idle outputs after the release
        for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
            @(negedge clk);
            check_outputs("after reset");
        end
        $display("xreset np_tile: %0d cycles checked after reset", CHECK_CYCLES);

        // Every gated flop with a clear must hold a known value
        count_unknown_gated_flops(unknown_flops);
        $display("xreset np_tile: %0d of %0d gated flops with a clear unknown", unknown_flops, GATED_FLOPS);
        if (unknown_flops != 0) begin
            errors++;
            $display("FAIL after reset: %0d gated flops with a clear unknown", unknown_flops);
        end

        if (errors == 0) begin
            $display("xreset np_tile: PASS");
            $finish;
        end
        $fatal(1, "xreset np_tile: FAIL with %0d errors", errors);
    end

endmodule
