// Robot triangle cache and fetch

module dn_robot_cache (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic [9:0]   lookup_triangle,
    input  logic [2:0]   lookup_older,
    output logic         lookup_ok,
    output logic [1:0]   lookup_entry,
    input  logic         lookup_done,

    input  logic [1:0]   head_entry,
    input  logic         pop,
    output logic         head_ready,
    output logic [143:0] head_robot,

    input  logic         write_valid,
    input  logic         write_vertex,
    input  logic [9:0]   write_index,
    input  logic [2:0]   stage_valid,
    input  logic [2:0]   stage_vertex,
    input  logic [29:0]  stage_index,

    output logic         index_read_valid,
    output logic [9:0]   index_read_triangle,
    input  logic [119:0] index_rdata,

    output logic [3:0]   vertex_read_valid,
    output logic [31:0]  vertex_read_row,
    input  logic [191:0] vertex_rdata,

    output logic         fetch_waiting
);

    // Cache entries
    logic [9:0]   triangle_q [4];
    logic [29:0]  vertices [4];
    logic [143:0] data [4];
    logic [2:0]   have_q [4];
    logic [3:0]   usable_q;
    logic [3:0]   indexed_q;
    logic [3:0]   index_sent_q;
    logic [3:0]   refs_q [4];

    logic [3:0]   ready;
    logic [3:0]   hit;
    logic [3:0]   free;
    logic [3:0]   spare;
    logic [2:0]   captured_match;
    logic [3:0]   touched;
    logic [3:0]   touched_q [2];
    logic [3:0]   stale;
    logic [2:0]   older_write;
    logic [1:0]   hit_entry;
    logic [1:0]   victim;
    logic         allocate;

    // Index requests waiting for the index banks
    logic [11:0]  request_q [4];
    logic [1:0]   request_read_q;
    logic [1:0]   request_write_q;
    logic [2:0]   request_count_q;
    logic         request_waiting;
    logic         request_push;
    logic         index_wanted;
    logic         index_issue;
    logic [1:0]   index_next_entry;
    logic [1:0]   index_next_bank;
    logic         index_busy;

    // Index reads in flight
    logic         index_read_q;
    logic [9:0]   index_triangle_q;
    logic [1:0]   index_entry_q;
    logic         index_capture_q;
    logic [1:0]   index_bank_q;
    logic [1:0]   index_capture_entry_q;
    logic [29:0]  captured_word;

    // Index words whose vertices are being read, oldest first
    logic [31:0]  word_q [2];
    logic         word_read_q;
    logic         word_write_q;
    logic [1:0]   word_count_q;
    logic [2:0]   word_issued_q;
    logic [31:0]  word_head;
    logic         word_bypass;
    logic [31:0]  source;
    logic         source_valid;
    logic         word_pop;
    logic         word_push;
    logic [2:0]   word_want;
    logic [2:0]   word_unsafe;
    logic [2:0]   take [4];
    logic [2:0]   taken;
    logic [3:0]   vertex_busy;
    logic [3:0]   vertex_waiting;
    logic         word_done;

    // Vertex reads in flight, all of one word in a cycle
    logic [3:0]   vertex_read_q;
    logic [7:0]   vertex_row_q [4];
    logic [1:0]   vertex_slot_q [4];
    logic [1:0]   vertex_entry_q;
    logic [3:0]   vertex_capture_q;
    logic [1:0]   capture_slot_q [4];
    logic [1:0]   capture_entry_q;
    logic [2:0]   lane_valid;
    logic [47:0]  lane_data [3];

    // Lane writes in flight from fill words older than the pair
    assign older_write = stage_valid & lookup_older;

    // Find the triangle or a free entry
    for (genvar k = 0; k < 4; k++) begin : g_match
        assign ready[k] = &have_q[k];
        assign hit[k]   = usable_q[k] & (triangle_q[k] == lookup_triangle);
        assign free[k]  = ready[k] & (refs_q[k] == 4'd0);
        assign spare[k] = free[k] & ~usable_q[k];

        // Mark the entries whose words the write in the lane's first stage changes
        // An entry compares its vertices once its index word is captured. One
        // that has not captured it reads every vertex after the write reaches
        // the SRAM, so it is not marked.
        assign touched[k] = stage_vertex[0]
                          ? (indexed_q[k] & ((vertices[k][9:0] == stage_index[9:0])
                                           | (vertices[k][19:10] == stage_index[9:0])
                                           | (vertices[k][29:20] == stage_index[9:0])))
                          : (index_sent_q[k] & (triangle_q[k] == stage_index[9:0]));

        assign stale[k] = |(older_write & {touched_q[1][k], touched_q[0][k], touched[k]});
    end

    // Hold a vertex read in its index capture cycle while the lane's first
    // stage writes that vertex
    // The write lands two cycles later, after a read sent now, and the bank
    // arbitration then holds the read until it has landed.
    for (genvar i = 0; i < 3; i++) begin : g_captured
        assign captured_match[i] = captured_word[10*i +: 10] == stage_index[9:0];
    end

    assign word_unsafe = {3{word_bypass & stage_valid[0] & stage_vertex[0]}} & captured_match;

    // Carry the marks down the lane beside their writes
    always_ff @(posedge clk) begin
        touched_q[0] <= touched;
        touched_q[1] <= touched_q[0];
    end

    assign hit_entry = hit[0] ? 2'd0 : hit[1] ? 2'd1 : hit[2] ? 2'd2 : 2'd3;

    // Prefer an entry that holds nothing still usable
    always_comb begin
        if (|spare) begin
            victim = spare[0] ? 2'd0 : spare[1] ? 2'd1 : spare[2] ? 2'd2 : 2'd3;
        end else begin
            victim = free[0] ? 2'd0 : free[1] ? 2'd1 : free[2] ? 2'd2 : 2'd3;
        end
    end

    // Look up once no older lane write can change what the entry has read
    // A miss reads its vertices three cycles after the lookup at the
    // earliest, after every older write has reached the SRAM, and its index
    // read keeps clear of writes to its bank, so it does not wait.
    assign lookup_ok    = (|(hit & ~stale)) | (~(|hit) & (|free));
    assign lookup_entry = (|hit) ? hit_entry : victim;
    assign allocate     = lookup_done & ~(|hit);

    assign head_ready = ready[head_entry];
    assign head_robot = data[head_entry];

    // Allocate, fill and invalidate entries
    for (genvar k = 0; k < 4; k++) begin : g_entry
        logic       allocated;
        logic       written;
        logic [2:0] arrived;
        logic       word_clk;
        logic [29:0] vertices_q;

        assign allocated = allocate & (victim == 2'(k));
        assign arrived   = lane_valid & {3{capture_entry_q == 2'(k)}};

        // A write reaching the SRAM invalidates an entry that has read its word
        // A write that lands before the entry's index read, or before its
        // vertex reads, which follow the index capture, is seen by them.
        // Until the capture the vertex indices are the previous triangle's.
        assign written = write_valid
                       & ((write_vertex & indexed_q[k] & ((vertices[k][9:0] == write_index)
                                                        | (vertices[k][19:10] == write_index)
                                                        | (vertices[k][29:20] == write_index)))
                        | (~write_vertex & index_sent_q[k] & (triangle_q[k] == write_index)));

        always_ff @(posedge clk) begin
            if (rst) begin
                usable_q[k]     <= 1'b0;
                indexed_q[k]    <= 1'b0;
                index_sent_q[k] <= 1'b0;
                have_q[k]       <= 3'b111;
                refs_q[k]       <= 4'd0;
            end else begin
                usable_q[k]     <= allocated | (usable_q[k] & ~written);
                indexed_q[k]    <= ~allocated & (indexed_q[k] | (index_capture_q & (index_capture_entry_q == 2'(k))));
                index_sent_q[k] <= (index_issue & (index_next_entry == 2'(k))) | (~allocated & index_sent_q[k]);
                have_q[k]       <= allocated ? 3'b000 : (have_q[k] | arrived);
                refs_q[k]       <= refs_q[k]
                                 + 4'(lookup_done & (lookup_entry == 2'(k)))
                                 - 4'(pop & (head_entry == 2'(k)));
            end
        end

        always_ff @(posedge clk) begin
            if (allocated) begin
                triangle_q[k] <= lookup_triangle;
            end
        end

        dn_clock_gate u_word_gate (
            .clk      (clk),
            .enable   (index_capture_q & (index_capture_entry_q == 2'(k))),
            .scan_en  (scan_en),
            .gated_clk(word_clk)
        );

        always_ff @(posedge word_clk) begin
            vertices_q <= captured_word;
        end

        assign vertices[k] = vertices_q;

        for (genvar i = 0; i < 3; i++) begin : g_slot
            logic        vertex_clk;
            logic [47:0] vertex_q;

            dn_clock_gate u_vertex_gate (
                .clk      (clk),
                .enable   (arrived[i]),
                .scan_en  (scan_en),
                .gated_clk(vertex_clk)
            );

            always_ff @(posedge vertex_clk) begin
                vertex_q <= lane_data[i];
            end

            assign data[k][48*i +: 48] = vertex_q;
        end
    end

    // Keep fetch reads off a bank that the lane writes in the same cycle
    // The lane's last stage writes the SRAM, so a read sent now meets the
    // write that is one stage earlier now, and waits a cycle for it. An
    // index read also waits for a write to its bank two stages away, which
    // would land after the read, so that the read sees every older word.
    assign index_next_entry = request_waiting ? request_q[request_read_q][1:0] : victim;
    assign index_next_bank  = request_waiting ? request_q[request_read_q][3:2] : lookup_triangle[1:0];
    assign index_busy       = (stage_valid[1] & ~stage_vertex[1] & (stage_index[11:10] == index_next_bank))
                            | (stage_valid[0] & ~stage_vertex[0] & (stage_index[1:0] == index_next_bank));

    for (genvar b = 0; b < 4; b++) begin : g_busy
        assign vertex_busy[b] = stage_valid[1] & stage_vertex[1] & (stage_index[11:10] == 2'(b));
    end

    // Send the index read at once when no request waits ahead of it
    // Two index words at most are read ahead of the vertex reads.
    assign request_waiting = request_count_q != 3'd0;
    assign index_wanted    = (request_waiting | allocate)
                           & ({2'd0, index_read_q} + {2'd0, index_capture_q} + {1'b0, word_count_q} < 3'd2);
    assign index_issue     = index_wanted & ~index_busy;
    assign request_push    = allocate & (request_waiting | ~index_issue);

    always_ff @(posedge clk) begin
        if (request_push) begin
            request_q[request_write_q] <= {lookup_triangle, victim};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            request_read_q  <= 2'd0;
            request_write_q <= 2'd0;
            request_count_q <= 3'd0;
        end else begin
            request_write_q <= request_write_q + 2'(request_push);
            request_read_q  <= request_read_q + 2'(index_issue & request_waiting);
            request_count_q <= request_count_q + 3'(request_push) - 3'(index_issue & request_waiting);
        end
    end

    // Read the index word and capture it in the cycle after the read
    always_ff @(posedge clk) begin
        if (rst) begin
            index_read_q    <= 1'b0;
            index_capture_q <= 1'b0;
        end else begin
            index_read_q    <= index_issue;
            index_capture_q <= index_read_q;
        end
    end

    always_ff @(posedge clk) begin
        index_triangle_q      <= request_waiting ? request_q[request_read_q][11:2] : lookup_triangle;
        index_entry_q         <= index_next_entry;
        index_bank_q          <= index_triangle_q[1:0];
        index_capture_entry_q <= index_entry_q;
    end

    assign index_read_valid    = index_read_q;
    assign index_read_triangle = index_triangle_q;

    assign captured_word = index_rdata[30*index_bank_q +: 30];

    // Read the vertices of the oldest word, one a bank a cycle, straight
    // from the captured index word when no older word waits
    assign word_head    = word_q[word_read_q];
    assign word_bypass  = word_count_q == 2'd0;
    assign source       = word_bypass ? {index_capture_entry_q, captured_word} : word_head;
    assign source_valid = ~word_bypass | index_capture_q;
    assign word_want    = {3{source_valid}} & ~word_issued_q & ~word_unsafe;

    assign taken     = take[0] | take[1] | take[2] | take[3];
    assign word_done = source_valid & ((word_issued_q | taken) == 3'b111);
    assign word_pop  = word_done & ~word_bypass;
    assign word_push = index_capture_q & ~(word_done & word_bypass);

    always_ff @(posedge clk) begin
        if (word_push) begin
            word_q[word_write_q] <= {index_capture_entry_q, captured_word};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            word_read_q   <= 1'b0;
            word_write_q  <= 1'b0;
            word_count_q  <= 2'd0;
            word_issued_q <= 3'd0;
        end else begin
            word_read_q   <= word_read_q ^ word_pop;
            word_write_q  <= word_write_q ^ word_push;
            word_count_q  <= word_count_q + 2'(word_push) - 2'(word_pop);
            word_issued_q <= word_done ? 3'd0 : (word_issued_q | taken);
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic [2:0] wanted;
        logic [2:0] match;

        for (genvar i = 0; i < 3; i++) begin : g_want
            assign wanted[i] = word_want[i] & (source[10*i +: 2] == 2'(b));
        end

        assign match             = wanted & {3{~vertex_busy[b]}};
        assign take[b]           = match & (~match + 3'd1);
        assign vertex_waiting[b] = (|wanted) & vertex_busy[b];

        always_ff @(posedge clk) begin
            if (rst) begin
                vertex_read_q[b]    <= 1'b0;
                vertex_capture_q[b] <= 1'b0;
            end else begin
                vertex_read_q[b]    <= |take[b];
                vertex_capture_q[b] <= vertex_read_q[b];
            end
        end

        always_ff @(posedge clk) begin
            vertex_row_q[b]   <= take[b][1] ? source[19:12] : take[b][2] ? source[29:22] : source[9:2];
            vertex_slot_q[b]  <= {take[b][2], take[b][1]};
            capture_slot_q[b] <= vertex_slot_q[b];
        end

        assign vertex_read_row[8*b +: 8] = vertex_row_q[b];
    end

    always_ff @(posedge clk) begin
        vertex_entry_q  <= source[31:30];
        capture_entry_q <= vertex_entry_q;
    end

    assign vertex_read_valid = vertex_read_q;

    // Tell the fill port that a read waits for a lane write
    // The port then takes no word in the next cycle, so the lane has a free
    // cycle at the bank four cycles later at most. Without it a stream that
    // writes one bank in every cycle holds the read until the stream ends.
    assign fetch_waiting = (index_wanted & index_busy) | (|vertex_waiting);

    // Steer each captured vertex to its place in the triangle
    for (genvar i = 0; i < 3; i++) begin : g_lane
        logic [3:0] from;

        for (genvar b = 0; b < 4; b++) begin : g_from
            assign from[b] = vertex_capture_q[b] & (capture_slot_q[b] == 2'(i));
        end

        assign lane_valid[i] = |from;
        assign lane_data[i]  = vertex_rdata[47:0] & {48{from[0]}}
                             | vertex_rdata[95:48] & {48{from[1]}}
                             | vertex_rdata[143:96] & {48{from[2]}}
                             | vertex_rdata[191:144] & {48{from[3]}};
    end

endmodule
