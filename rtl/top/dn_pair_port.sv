// Pair port

module dn_pair_port (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         pair_valid,
    output logic         pair_ready,
    input  logic [167:0] pair_data,

    output logic         head_valid,
    output logic [167:0] head_data,
    output logic [2:0]   head_older,
    input  logic         head_pop,

    output logic         accepted,
    output logic         empty
);

    logic         in_valid_q;
    logic         ready_seen_q;
    logic [167:0] in_data_q;
    logic         ready_q;

    logic [167:0] skid_data [2];
    logic [1:0]   skid_older_q [2];
    logic         skid_read_q;
    logic         skid_write_q;
    logic [1:0]   skid_count_q;

    logic         skid_push;
    logic         skid_pop;
    logic [1:0]   skid_count_next;

    // Capture the pins
    always_ff @(posedge clk) begin
        if (rst) begin
            in_valid_q   <= 1'b0;
            ready_seen_q <= 1'b0;
        end else begin
            in_valid_q   <= pair_valid;
            ready_seen_q <= ready_q;
        end
    end

    always_ff @(posedge clk) begin
        in_data_q <= pair_data;
    end

    assign accepted = in_valid_q & ready_seen_q;

    // Present the oldest word, bypassing an empty buffer
    assign head_valid = (skid_count_q != 2'd0) | accepted;
    assign head_data  = (skid_count_q != 2'd0) ? skid_data[skid_read_q] : in_data_q;

    assign skid_pop  = head_pop & (skid_count_q != 2'd0);
    assign skid_push = accepted & ~(head_pop & (skid_count_q == 2'd0));

    assign skid_count_next = skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};

    // Store words the intake could not take
    for (genvar k = 0; k < 2; k++) begin : g_skid
        logic         skid_clk;
        logic [167:0] word_q;

        dn_clock_gate u_gate (
            .clk      (clk),
            .enable   (skid_push & (skid_write_q == 1'(k))),
            .scan_en  (scan_en),
            .gated_clk(skid_clk)
        );

        always_ff @(posedge skid_clk) begin
            word_q <= in_data_q;
        end

        assign skid_data[k] = word_q;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            skid_read_q  <= 1'b0;
            skid_write_q <= 1'b0;
            skid_count_q <= 2'd0;
        end else begin
            skid_read_q  <= skid_read_q ^ skid_pop;
            skid_write_q <= skid_write_q ^ skid_push;
            skid_count_q <= skid_count_next;
        end
    end

    // Mark the lane stages that hold fill words older than each pair
    // A fill word reaches the lane's first stage two cycles after its
    // transfer and the SRAM two cycles later. A pair in the input flops was
    // transferred a cycle ago, so every lane stage holds an older word, and
    // each cycle in the buffer leaves one stage fewer.
    for (genvar k = 0; k < 2; k++) begin : g_older
        always_ff @(posedge clk) begin
            if (rst) begin
                skid_older_q[k] <= 2'b00;
            end else if (skid_push & (skid_write_q == 1'(k))) begin
                skid_older_q[k] <= 2'b11;
            end else begin
                skid_older_q[k] <= {skid_older_q[k][0], 1'b0};
            end
        end
    end

    assign head_older = (skid_count_q != 2'd0) ? {skid_older_q[skid_read_q], 1'b0} : 3'b111;

    // Keep room for the word in the input flops and one more
    always_ff @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ({1'b0, skid_count_next} + {2'b0, ready_q}) <= 3'd1;
        end
    end

    assign pair_ready = ready_q;
    assign empty      = (skid_count_q == 2'd0) & ~accepted;

endmodule
