// Verdict queue

module dn_verdict_queue (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        push,
    input  logic [39:0] push_data,
    output logic        room,

    output logic        verdict_valid,
    input  logic        verdict_ready,
    output logic [39:0] verdict_data,

    output logic        accepted,
    output logic        empty
);

    logic        stage_clk;
    logic [39:0] stage_q;
    logic        staged_q;
    logic        move;
    logic [39:0] entry [2];
    logic        read_q;
    logic        write_q;
    logic [1:0]  count_q;
    logic [1:0]  count_next;
    logic        valid_q;
    logic        accepted_q;
    logic        take;

    // Stage each pushed verdict for one cycle to keep two cycles from push
    // to verdict_valid. The gate also opens in reset, which clears the stage
    // as it clears the output buffer, so that no register of the queue holds
    // an unknown once a reset has ended.
    dn_clock_gate u_stage_gate (
        .clk      (clk),
        .enable   (rst | push),
        .scan_en  (scan_en),
        .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        if (rst) begin
            stage_q <= 40'd0;
        end else begin
            stage_q <= push_data;
        end
    end

    // Move it into the output buffer while an entry is free
    assign move = staged_q & (count_q != 2'd2);
    assign room = ~staged_q | (count_q != 2'd2);

    for (genvar k = 0; k < 2; k++) begin : g_entry
        logic        entry_clk;
        logic [39:0] verdict_q;

        dn_clock_gate u_gate (
            .clk      (clk),
            .enable   (rst | (move & (write_q == 1'(k)))),
            .scan_en  (scan_en),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (rst) begin
                verdict_q <= 40'd0;
            end else begin
                verdict_q <= stage_q;
            end
        end

        assign entry[k] = verdict_q;
    end

    // Take the head verdict at the port. verdict_ready arrives late, so it
    // reaches only the pointer, count, valid and accepted flops.
    assign take       = valid_q & verdict_ready;
    assign count_next = count_q + 2'(move) - 2'(take);

    always_ff @(posedge clk) begin
        if (rst) begin
            staged_q   <= 1'b0;
            read_q     <= 1'b0;
            write_q    <= 1'b0;
            count_q    <= 2'd0;
            valid_q    <= 1'b0;
            accepted_q <= 1'b0;
        end else begin
            staged_q   <= push | (staged_q & ~move);
            read_q     <= read_q ^ take;
            write_q    <= write_q ^ move;
            count_q    <= count_next;
            valid_q    <= count_next != 2'd0;
            accepted_q <= take;
        end
    end

    assign verdict_valid = valid_q;
    assign verdict_data  = entry[read_q];
    assign accepted      = accepted_q;
    assign empty         = ~staged_q & ~valid_q;

endmodule
