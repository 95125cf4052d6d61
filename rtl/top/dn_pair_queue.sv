// Pair queue

module dn_pair_queue (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         push,
    input  logic [1:0]   push_tag,
    input  logic [1:0]   push_entry,
    input  logic [143:0] push_obstacle,
    output logic         room,

    output logic         head_valid,
    output logic [1:0]   head_tag,
    output logic [1:0]   head_entry,
    output logic [143:0] head_obstacle,
    input  logic         pop,

    output logic         empty
);

    // Hold eight pairs so that a miss waiting for a fill stream's bank
    // does not stop the lookups behind it
    // Such a miss keeps its pairs queued about 9 cycles from the lookup to the
    // issue, against 5 on an idle unit, and 0.75 pairs a cycle then need 7
    // places.
    localparam int DEPTH = 8;

    logic [147:0] pair [DEPTH];
    logic [2:0]   write_q;
    logic [2:0]   read_q;
    logic [3:0]   count_q;

    function automatic logic [2:0] next_place(input logic [2:0] place);
        return (place == 3'(DEPTH - 1)) ? 3'd0 : place + 3'd1;
    endfunction

    assign room       = count_q != 4'(DEPTH);
    assign head_valid = count_q != 4'd0;
    assign empty      = count_q == 4'd0;

    // Write a pair at the tail with its tracker entry and cache entry
    for (genvar k = 0; k < DEPTH; k++) begin : g_place
        logic         place_clk;
        logic [147:0] pair_q;

        dn_clock_gate u_gate (
            .clk      (clk),
            .enable   (push & (write_q == 3'(k))),
            .scan_en  (scan_en),
            .gated_clk(place_clk)
        );

        always_ff @(posedge place_clk) begin
            pair_q <= {push_tag, push_entry, push_obstacle};
        end

        assign pair[k] = pair_q;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_q <= 3'd0;
            count_q <= 4'd0;
        end else begin
            if (push) begin
                write_q <= next_place(write_q);
            end
            count_q <= count_q + 4'(push) - 4'(pop);
        end
    end

    // Read the tag and cache entry at the head
    // Each slice of the head has its own copy of the read pointer, since one
    // pointer drove about 600 loads. The keep attribute goes on the always_ff
    // so that it reaches the flops and stops synthesis from merging the copies.
    // On the variable it marks only the net.
    (* keep *) always_ff @(posedge clk) begin
        if (rst) begin
            read_q <= 3'd0;
        end else if (pop) begin
            read_q <= next_place(read_q);
        end
    end

    assign head_tag   = pair[read_q][147:146];
    assign head_entry = pair[read_q][145:144];

    // Read each obstacle vertex with a pointer copy of its own
    for (genvar v = 0; v < 3; v++) begin : g_vertex
        logic [2:0] vertex_read_q;

        (* keep *) always_ff @(posedge clk) begin
            if (rst) begin
                vertex_read_q <= 3'd0;
            end else if (pop) begin
                vertex_read_q <= next_place(vertex_read_q);
            end
        end

        assign head_obstacle[48*v +: 48] = pair[vertex_read_q][48*v +: 48];
    end

endmodule
