// Banks and fetch against their mutant

// Each macro's read data is free. Both copies share it after a cycle in
// which the original enabled the macro, since the mutant then drives the
// same pins and both arrays hold the same words. After any other cycle each
// copy gets its own free data, which covers the unknown data of an idle
// macro and the extra read of the mutant.
module fetch_miter #(
    parameter logic [3:0] INDEX_STUCK  = 4'b0001,
    parameter logic [3:0] VERTEX_STUCK = 4'b0000
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic [9:0]  lookup_triangle,
    input  logic [2:0]  lookup_older,
    input  logic        lookup_done,
    input  logic [1:0]  head_entry,
    input  logic        pop,
    input  logic        write_valid,
    input  logic        write_vertex,
    input  logic [9:0]  write_index,
    input  logic [47:0] write_data,
    input  logic [2:0]  stage_valid,
    input  logic [2:0]  stage_vertex,
    input  logic [29:0] stage_index
);

    logic         lookup_ok [2];
    logic [1:0]   lookup_entry [2];
    logic         head_ready [2];
    logic [143:0] head_robot [2];
    logic         index_read_valid [2];
    logic [9:0]   index_read_triangle [2];
    logic [119:0] index_rdata [2];
    logic [3:0]   vertex_read_valid [2];
    logic [31:0]  vertex_read_row [2];
    logic [191:0] vertex_rdata [2];
    logic         fetch_waiting [2];

    // Original banks and fetch
    dn_memories original_memories (
        .clk                (clk),
        .rst                (rst),
        .write_valid        (write_valid),
        .write_vertex       (write_vertex),
        .write_index        (write_index),
        .write_data         (write_data),
        .index_read_valid   (index_read_valid[0]),
        .index_read_triangle(index_read_triangle[0]),
        .index_rdata        (index_rdata[0]),
        .vertex_read_valid  (vertex_read_valid[0]),
        .vertex_read_row    (vertex_read_row[0]),
        .vertex_rdata       (vertex_rdata[0])
    );

    dn_robot_cache original_cache (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .lookup_triangle    (lookup_triangle),
        .lookup_older       (lookup_older),
        .lookup_ok          (lookup_ok[0]),
        .lookup_entry       (lookup_entry[0]),
        .lookup_done        (lookup_done),
        .head_entry         (head_entry),
        .pop                (pop),
        .head_ready         (head_ready[0]),
        .head_robot         (head_robot[0]),
        .write_valid        (write_valid),
        .write_vertex       (write_vertex),
        .write_index        (write_index),
        .stage_valid        (stage_valid),
        .stage_vertex       (stage_vertex),
        .stage_index        (stage_index),
        .index_read_valid   (index_read_valid[0]),
        .index_read_triangle(index_read_triangle[0]),
        .index_rdata        (index_rdata[0]),
        .vertex_read_valid  (vertex_read_valid[0]),
        .vertex_read_row    (vertex_read_row[0]),
        .vertex_rdata       (vertex_rdata[0]),
        .fetch_waiting      (fetch_waiting[0])
    );

    // Mutant banks and fetch
    dn_memories_mutant #(
        .INDEX_STUCK (INDEX_STUCK),
        .VERTEX_STUCK(VERTEX_STUCK)
    ) mutant_memories (
        .clk                (clk),
        .rst                (rst),
        .write_valid        (write_valid),
        .write_vertex       (write_vertex),
        .write_index        (write_index),
        .write_data         (write_data),
        .index_read_valid   (index_read_valid[1]),
        .index_read_triangle(index_read_triangle[1]),
        .index_rdata        (index_rdata[1]),
        .vertex_read_valid  (vertex_read_valid[1]),
        .vertex_read_row    (vertex_read_row[1]),
        .vertex_rdata       (vertex_rdata[1])
    );

    dn_robot_cache mutant_cache (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .lookup_triangle    (lookup_triangle),
        .lookup_older       (lookup_older),
        .lookup_ok          (lookup_ok[1]),
        .lookup_entry       (lookup_entry[1]),
        .lookup_done        (lookup_done),
        .head_entry         (head_entry),
        .pop                (pop),
        .head_ready         (head_ready[1]),
        .head_robot         (head_robot[1]),
        .write_valid        (write_valid),
        .write_vertex       (write_vertex),
        .write_index        (write_index),
        .stage_valid        (stage_valid),
        .stage_vertex       (stage_vertex),
        .stage_index        (stage_index),
        .index_read_valid   (index_read_valid[1]),
        .index_read_triangle(index_read_triangle[1]),
        .index_rdata        (index_rdata[1]),
        .vertex_read_valid  (vertex_read_valid[1]),
        .vertex_read_row    (vertex_read_row[1]),
        .vertex_rdata       (vertex_rdata[1]),
        .fetch_waiting      (fetch_waiting[1])
    );

    // Hold scan_en low, as in functional mode
    // A high scan_en opens every clock gate, so the gated flops would take
    // whatever the banks drive. In scan shift those flops load scan data.
    always_comb begin
        functional_mode : assume (!scan_en);
    end

    // Share read data after a cycle in which the original enabled the macro
    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic index_enabled_q;
        logic vertex_enabled_q;

        always_ff @(posedge clk) begin
            index_enabled_q  <= original_memories.g_bank[b].u_index.enable;
            vertex_enabled_q <= original_memories.g_bank[b].u_vertex.enable;
        end

        always_comb begin
            if (index_enabled_q) begin
                shared_index : assume (original_memories.index_word[b] == mutant_memories.index_word[b]);
            end
            if (vertex_enabled_q) begin
                shared_vertex : assume (original_memories.vertex_word[b] == mutant_memories.vertex_word[b]);
            end
        end

        // Check that the mutant drives the same pins whenever the original enables a macro
        always_comb begin
            if (original_memories.g_bank[b].u_index.enable) begin
                same_index_pins : assert (mutant_memories.g_bank[b].u_index.enable
                    && mutant_memories.g_bank[b].u_index.write == original_memories.g_bank[b].u_index.write
                    && mutant_memories.g_bank[b].u_index.addr == original_memories.g_bank[b].u_index.addr
                    && mutant_memories.g_bank[b].u_index.wdata == original_memories.g_bank[b].u_index.wdata);
            end
            if (original_memories.g_bank[b].u_vertex.enable) begin
                same_vertex_pins : assert (mutant_memories.g_bank[b].u_vertex.enable
                    && mutant_memories.g_bank[b].u_vertex.write == original_memories.g_bank[b].u_vertex.write
                    && mutant_memories.g_bank[b].u_vertex.addr == original_memories.g_bank[b].u_vertex.addr
                    && mutant_memories.g_bank[b].u_vertex.wdata == original_memories.g_bank[b].u_vertex.wdata);
            end
        end
    end

    // Check that the fetch state of both copies stays equal
    // These are the induction's lemmas: the proof is by k-induction, and
    // every flop of the cache is one of them.
    always_comb begin
        same_usable_q : assert (original_cache.usable_q == mutant_cache.usable_q);
        same_indexed_q : assert (original_cache.indexed_q == mutant_cache.indexed_q);
        same_index_sent_q : assert (original_cache.index_sent_q == mutant_cache.index_sent_q);
        same_request_read_q : assert (original_cache.request_read_q == mutant_cache.request_read_q);
        same_request_write_q : assert (original_cache.request_write_q == mutant_cache.request_write_q);
        same_request_count_q : assert (original_cache.request_count_q == mutant_cache.request_count_q);
        same_index_read_q : assert (original_cache.index_read_q == mutant_cache.index_read_q);
        same_index_triangle_q : assert (original_cache.index_triangle_q == mutant_cache.index_triangle_q);
        same_index_entry_q : assert (original_cache.index_entry_q == mutant_cache.index_entry_q);
        same_index_capture_q : assert (original_cache.index_capture_q == mutant_cache.index_capture_q);
        same_index_bank_q : assert (original_cache.index_bank_q == mutant_cache.index_bank_q);
        same_index_capture_entry_q : assert (original_cache.index_capture_entry_q == mutant_cache.index_capture_entry_q);
        same_word_read_q : assert (original_cache.word_read_q == mutant_cache.word_read_q);
        same_word_write_q : assert (original_cache.word_write_q == mutant_cache.word_write_q);
        same_word_count_q : assert (original_cache.word_count_q == mutant_cache.word_count_q);
        same_word_issued_q : assert (original_cache.word_issued_q == mutant_cache.word_issued_q);
        same_vertex_read_q : assert (original_cache.vertex_read_q == mutant_cache.vertex_read_q);
        same_vertex_capture_q : assert (original_cache.vertex_capture_q == mutant_cache.vertex_capture_q);
        same_vertex_entry_q : assert (original_cache.vertex_entry_q == mutant_cache.vertex_entry_q);
        same_capture_entry_q : assert (original_cache.capture_entry_q == mutant_cache.capture_entry_q);
    end

    for (genvar k = 0; k < 4; k++) begin : g_state
        always_comb begin
            same_triangle_q : assert (original_cache.triangle_q[k] == mutant_cache.triangle_q[k]);
            same_have_q : assert (original_cache.have_q[k] == mutant_cache.have_q[k]);
            same_refs_q : assert (original_cache.refs_q[k] == mutant_cache.refs_q[k]);
            same_request_q : assert (original_cache.request_q[k] == mutant_cache.request_q[k]);
            same_vertex_row_q : assert (!original_cache.vertex_read_q[k] || original_cache.vertex_row_q[k] == mutant_cache.vertex_row_q[k]);
            same_vertex_slot_q : assert (original_cache.vertex_slot_q[k] == mutant_cache.vertex_slot_q[k]);
            same_capture_slot_q : assert (original_cache.capture_slot_q[k] == mutant_cache.capture_slot_q[k]);
            same_vertices : assert (original_cache.g_entry[k].vertices_q == mutant_cache.g_entry[k].vertices_q);
            same_vertex_0 : assert (original_cache.g_entry[k].g_slot[0].vertex_q == mutant_cache.g_entry[k].g_slot[0].vertex_q);
            same_vertex_1 : assert (original_cache.g_entry[k].g_slot[1].vertex_q == mutant_cache.g_entry[k].g_slot[1].vertex_q);
            same_vertex_2 : assert (original_cache.g_entry[k].g_slot[2].vertex_q == mutant_cache.g_entry[k].g_slot[2].vertex_q);
            if (k < 2) begin
                same_touched_q : assert (original_cache.touched_q[k] == mutant_cache.touched_q[k]);
                same_word_q : assert (original_cache.word_q[k] == mutant_cache.word_q[k]);
            end
        end
    end

    // Compare the outputs of the fetch in every cycle
    always_comb begin
        same_lookup_ok : assert (lookup_ok[0] == lookup_ok[1]);
        same_lookup_entry : assert (lookup_entry[0] == lookup_entry[1]);
        same_head_ready : assert (head_ready[0] == head_ready[1]);
        same_head_robot : assert (head_robot[0] == head_robot[1]);
        same_fetch_waiting : assert (fetch_waiting[0] == fetch_waiting[1]);
    end

endmodule
