// Top reset check on the gate netlist

`timescale 1ps/1ps

module dugong_np_xreset_tb;

    // The core period is 937.5 ps, rounded to the simulation's 1 ps step
    localparam int CLOCK_PERIOD = 938;
    localparam int REG_CLOCK_PERIOD = 5000;
    localparam int REG_CLOCK_OFFSET = 1100;
    localparam int RESET_CYCLES = 16;
    localparam int REG_RESET_CYCLES = 16;
    localparam int EDGES_TO_RESET = 3;
    localparam int EDGES_TO_IDLE = 4;
    localparam int CHECK_CYCLES = 40;

    logic         clk;
    logic         rst_n;
    logic         pair_valid;
    wire          pair_ready;
    logic [167:0] pair_data;
    wire          kill_valid;
    wire  [12:0]  kill_query;
    logic         fill_valid;
    wire          fill_ready;
    logic [63:0]  fill_data;
    wire          verdict_valid;
    logic         verdict_ready;
    wire  [39:0]  verdict_data;
    logic         reg_clk;
    logic         reg_rst_n;
    logic         reg_req;
    logic         reg_write;
    logic [11:0]  reg_addr;
    logic [31:0]  reg_wdata;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;
    logic         scan_en;
    logic [15:0]  scan_in;
    wire  [15:0]  scan_out;

    int errors;
    int core_checks;
    int reg_checks;

    // Edge counts since each reset last changed
    bit core_armed;
    int core_low_edges;
    int core_high_edges;
    bit reg_armed;
    int reg_low_edges;

    dugong_np dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .pair_valid   (pair_valid),
        .pair_ready   (pair_ready),
        .pair_data    (pair_data),
        .kill_valid   (kill_valid),
        .kill_query   (kill_query),
        .fill_valid   (fill_valid),
        .fill_ready   (fill_ready),
        .fill_data    (fill_data),
        .verdict_valid(verdict_valid),
        .verdict_ready(verdict_ready),
        .verdict_data (verdict_data),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    `include "reset_checks.svh"

    // Run the clocks with no phase relation
    initial clk = 1'b0;
    always #(CLOCK_PERIOD / 2) clk = ~clk;

    initial begin
        reg_clk = 1'b0;
        #(REG_CLOCK_OFFSET);
        forever #(REG_CLOCK_PERIOD / 2) reg_clk = ~reg_clk;
    end

    // Compare one output with its expected value, reporting each output once a phase
    string reported[$];

    task automatic expect_value(input string name, input logic [63:0] value, input logic [63:0] expected,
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

    // Either value is allowed, but not an unknown one
    task automatic expect_known(input string name, input logic [63:0] value, input string phase);
        if ($isunknown(value)) expect_value(name, value, 64'd0, phase);
    endtask

    // Count edges of each clock since its reset last changed
    always @(posedge clk) begin
        if (!rst_n) begin
            core_low_edges++;
            core_high_edges = 0;
        end else begin
            core_high_edges++;
        end
        if (core_low_edges >= EDGES_TO_RESET) core_armed = 1'b1;
    end

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            reg_low_edges++;
        end
        if (reg_low_edges >= EDGES_TO_RESET) reg_armed = 1'b1;
    end

    always @(negedge rst_n) core_low_edges = 0;
    always @(negedge reg_rst_n) reg_low_edges = 0;

    // Core ports: closed from the third edge of a reset to the third edge
    // after it, idle from the fourth, known in between
    always @(negedge clk) begin
        string phase;
        logic  closed;
        logic  idle;

        if (core_armed) begin
            closed = (!rst_n && core_low_edges >= EDGES_TO_RESET)
                || (rst_n && core_high_edges < EDGES_TO_RESET);
            idle = rst_n && core_high_edges >= EDGES_TO_IDLE;
            phase = closed ? "core in reset" : "core after reset";
            expect_value("kill_valid", 64'(kill_valid), 64'd0, phase);
            expect_value("verdict_valid", 64'(verdict_valid), 64'd0, phase);
            if (closed) begin
                expect_value("pair_ready", 64'(pair_ready), 64'd0, phase);
                expect_value("fill_ready", 64'(fill_ready), 64'd0, phase);
            end else if (idle) begin
                expect_value("pair_ready", 64'(pair_ready), 64'd1, phase);
                expect_value("fill_ready", 64'(fill_ready), 64'd1, phase);
                expect_value("kill_query", 64'(kill_query), 64'd0, phase);
                expect_value("verdict_data", 64'(verdict_data), 64'd0, phase);
            end else begin
                expect_known("pair_ready", 64'(pair_ready), phase);
                expect_known("fill_ready", 64'(fill_ready), phase);
            end
            core_checks++;
        end
    end

    // Register port: no request is raised, so reg_ack stays low
    always @(negedge reg_clk) begin
        string phase;

        if (reg_armed) begin
            phase = reg_rst_n ? "register port after reset" : "register port in reset";
            expect_value("reg_ack", 64'(reg_ack), 64'd0, phase);
            if (reg_rst_n) expect_value("reg_rdata", 64'(reg_rdata), 64'd0, phase);
            reg_checks++;
        end
    end

    // Sweep the gated flops with a clear and the SRAM enables once both
    // domains are idle
    task automatic sweep(input string phase);
        int unknown_flops;
        int unknown_controls;

        count_unknown_gated_flops(unknown_flops);
        count_unknown_memory_controls(unknown_controls);
        $display("xreset dugong_np: %s: %0d of %0d gated flops with a clear and %0d of %0d SRAM enables unknown",
                 phase, unknown_flops, GATED_FLOPS, unknown_controls, MEMORY_CONTROLS);
        if (unknown_flops != 0 || unknown_controls != 0) begin
            errors++;
            $display("FAIL %s: %0d gated flops with a clear and %0d SRAM enables unknown", phase, unknown_flops,
                     unknown_controls);
        end
    endtask

    // Move each reset a quarter period after a rising edge, away from the
    // edges that the checks count and sample on
    task automatic core_reset();
        @(posedge clk);
        #(CLOCK_PERIOD / 4);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        #(CLOCK_PERIOD / 4);
        rst_n = 1'b1;
    endtask

    task automatic reg_reset();
        @(posedge reg_clk);
        #(REG_CLOCK_PERIOD / 4);
        reg_rst_n = 1'b0;
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(REG_CLOCK_PERIOD / 4);
        reg_rst_n = 1'b1;
    endtask

    initial begin
        errors = 0;
        core_checks = 0;
        reg_checks = 0;
        core_armed = 1'b0;
        reg_armed = 1'b0;
        core_low_edges = 0;
        core_high_edges = 0;
        reg_low_edges = 0;

        // Hold the inputs idle and functional mode from time zero
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        pair_valid = 1'b0;
        pair_data = '0;
        fill_valid = 1'b0;
        fill_data = '0;
        verdict_ready = 1'b1;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        scan_en = 1'b0;
        scan_in = '0;
        $display("xreset dugong_np: every flop starts unknown, both resets low from time zero");

        // Release each reset after its minimum length
        fork
            begin
                repeat (RESET_CYCLES) @(posedge clk);
                #(CLOCK_PERIOD / 4);
                rst_n = 1'b1;
                $display("xreset dugong_np: rst_n released at %0t ps", $time);
            end
            begin
                repeat (REG_RESET_CYCLES) @(posedge reg_clk);
                #(REG_CLOCK_PERIOD / 4);
                reg_rst_n = 1'b1;
                $display("xreset dugong_np: reg_rst_n released at %0t ps", $time);
            end
        join
        repeat (CHECK_CYCLES) @(posedge clk);
        sweep("power-up");

        // Reset each domain alone while the other runs
        core_reset();
        $display("xreset dugong_np: rst_n alone released at %0t ps", $time);
        repeat (CHECK_CYCLES) @(posedge clk);
        sweep("rst_n alone");

        reg_reset();
        $display("xreset dugong_np: reg_rst_n alone released at %0t ps", $time);
        repeat (CHECK_CYCLES) @(posedge clk);
        sweep("reg_rst_n alone");

        $display("xreset dugong_np: %0d core cycles and %0d reg_clk cycles checked", core_checks, reg_checks);
        if (errors == 0 && core_checks > 0 && reg_checks > 0) begin
            $display("xreset dugong_np: PASS");
            $finish;
        end
        $fatal(1, "xreset dugong_np: FAIL with %0d errors", errors);
    end

endmodule
