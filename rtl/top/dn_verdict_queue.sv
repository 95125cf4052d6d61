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

    logic [39:0] queue [2];
    logic        read_q;
    logic        write_q;
    logic [1:0]  count_q;
    logic        valid_q;
    logic [39:0] data_q;
    logic        accepted_q;
    logic        load;

    assign room = count_q != 2'd2;

    // Refill the output register when it is empty or taken
    assign load = (count_q != 2'd0) & (~valid_q | verdict_ready);

    for (genvar k = 0; k < 2; k++) begin : g_place
        logic        place_clk;
        logic [39:0] verdict_q;

        dn_clock_gate u_gate (
            .clk      (clk),
            .enable   (push & (write_q == 1'(k))),
            .scan_en  (scan_en),
            .gated_clk(place_clk)
        );

        always_ff @(posedge place_clk) begin
            verdict_q <= push_data;
        end

        assign queue[k] = verdict_q;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_q     <= 1'b0;
            write_q    <= 1'b0;
            count_q    <= 2'd0;
            valid_q    <= 1'b0;
            data_q     <= 40'd0;
            accepted_q <= 1'b0;
        end else begin
            read_q     <= read_q ^ load;
            write_q    <= write_q ^ push;
            count_q    <= count_q + 2'(push) - 2'(load);
            valid_q    <= load | (valid_q & ~verdict_ready);
            accepted_q <= valid_q & verdict_ready;
            if (load) begin
                data_q <= queue[read_q];
            end
        end
    end

    assign verdict_valid = valid_q;
    assign verdict_data  = data_q;
    assign accepted      = accepted_q;
    assign empty         = (count_q == 2'd0) & ~valid_q;

endmodule
