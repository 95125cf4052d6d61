// Query tracker

module dn_query_tracker (
    input  logic         clk,
    input  logic         rst,

    input  logic         head_valid,
    input  logic [12:0]  head_query,
    input  logic         head_last,
    output logic         head_pop,
    output logic         push,
    output logic [1:0]   push_tag,
    input  logic         queue_room,
    input  logic         lookup_ok,

    input  logic         drop,
    input  logic [1:0]   drop_tag,
    input  logic         suppress,
    input  logic [1:0]   suppress_tag,

    input  logic [11:0]  entry_hit,
    input  logic [35:0]  entry_full,
    input  logic [35:0]  entry_returned,

    output logic         kill_valid,
    output logic [12:0]  kill_query,
    output logic [2:0]   cancel_valid,
    output logic [5:0]   cancel_tag,
    output logic [3:0]   killed,

    output logic         verdict_push,
    output logic [39:0]  verdict_data,
    input  logic         verdict_room,

    output logic [2:0]   entries_in_use,
    output logic [51:0]  entry_query
);

    localparam logic [12:0] COUNT_MAX = 13'h1FFF;

    // Entries, allocated and freed in arrival order
    logic [3:0]  in_use_q;
    logic [3:0]  ended_q;
    logic [3:0]  killed_q;
    logic [3:0]  kill_wait_q;
    logic [3:0]  reported_q;
    logic [12:0] query_q [4];
    logic [12:0] pairs_q [4];
    logic [12:0] full_q [4];
    logic [6:0]  pending_q [4];
    logic [1:0]  oldest_q;
    logic [1:0]  next_q;
    logic [1:0]  verdict_tag_q;

    // The query now arriving at intake
    logic        push_q;
    logic [1:0]  push_tag_q;
    logic        open_q;
    logic [1:0]  current_q;
    logic [12:0] current_query_q;

    // Kills waiting for the kill port, oldest first
    logic [1:0]  kill_tag_q [4];
    logic [2:0]  kill_count_q;

    logic        kill_valid_q;
    logic [12:0] kill_query_q;
    logic [2:0]  cancel_valid_q;
    logic [5:0]  cancel_tag_q;

    logic        continuing;
    logic        dropping;
    logic        allocate;

    logic [3:0]  first_hit;
    logic [3:0]  aged_hit;
    logic [2:0]  earlier [4];
    logic [1:0]  new_tag [4];
    logic [2:0]  new_count;
    logic [1:0]  list_tag [5];
    logic [2:0]  list_count;
    logic        kill_send;
    logic [1:0]  kill_pick;

    logic [3:0]  over;
    logic        hit_ready;
    logic        miss_ready;
    logic        retire;

    function automatic logic [2:0] count_ones(input logic [3:0] bits);
        return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
    endfunction

    // Take the pair at intake: a new query needs a free entry, and a
    // queued pair needs room and its robot triangle found or allocated
    assign continuing = open_q & (head_query == current_query_q);
    assign dropping   = continuing & killed_q[current_q];
    assign head_pop   = head_valid & (dropping | (queue_room & lookup_ok & (continuing | ~in_use_q[next_q])));
    assign push       = head_pop & ~dropping;
    assign push_tag   = continuing ? current_q : next_q;
    assign allocate   = head_pop & ~continuing;

    always_ff @(posedge clk) begin
        if (rst) begin
            open_q    <= 1'b0;
            current_q <= 2'd0;
            next_q    <= 2'd0;
        end else if (head_pop) begin
            open_q <= ~head_last;
            if (allocate) begin
                current_q <= next_q;
                next_q    <= next_q + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (allocate) begin
            current_query_q <= head_query;
        end
    end

    // Count a queued pair one cycle late to keep intake off the counters
    always_ff @(posedge clk) begin
        if (rst) begin
            push_q <= 1'b0;
        end else begin
            push_q <= push;
        end
    end

    always_ff @(posedge clk) begin
        push_tag_q <= push_tag;
    end

    // Report the oldest unreported verdict
    // A hit goes as soon as its kill is on the port, without waiting for the
    // query's end at intake, so a source that waits for it cannot deadlock.
    assign hit_ready    = killed_q[verdict_tag_q] & ~kill_wait_q[verdict_tag_q];
    assign miss_ready   = ~killed_q[verdict_tag_q] & over[verdict_tag_q];
    assign verdict_push = in_use_q[verdict_tag_q] & ~reported_q[verdict_tag_q] & (hit_ready | miss_ready) & verdict_room;
    assign verdict_data = killed_q[verdict_tag_q] ? {query_q[verdict_tag_q], 1'b1, 26'd0}
                                                  : {query_q[verdict_tag_q], 1'b0, pairs_q[verdict_tag_q], full_q[verdict_tag_q]};

    // Free the oldest entry once its verdict is reported and its query is over
    // The tag stays taken while canceled results can still name it.
    assign retire = in_use_q[oldest_q] & over[oldest_q]
                  & (reported_q[oldest_q] | (verdict_push & (verdict_tag_q == oldest_q)));

    always_ff @(posedge clk) begin
        if (rst) begin
            oldest_q      <= 2'd0;
            verdict_tag_q <= 2'd0;
        end else begin
            oldest_q      <= oldest_q + 2'(retire);
            verdict_tag_q <= verdict_tag_q + 2'(verdict_push);
        end
    end

    // Update each entry
    for (genvar e = 0; e < 4; e++) begin : g_entry
        logic        allocated;
        logic        added;
        logic        closed;
        logic        retired;
        logic        reported;
        logic        sent;
        logic [3:0]  returned;
        logic [3:0]  passed;
        logic [6:0]  removed;
        logic [13:0] full_sum;

        assign allocated = allocate & (next_q == 2'(e));
        assign added     = head_pop & continuing & (current_q == 2'(e));
        assign closed    = (allocate & open_q & (current_q == 2'(e))) | (added & head_last);
        assign retired   = retire & (oldest_q == 2'(e));
        assign reported  = verdict_push & (verdict_tag_q == 2'(e));
        assign sent      = kill_send & (kill_pick == 2'(e));

        assign first_hit[e] = (entry_hit[e] | entry_hit[4+e] | entry_hit[8+e]) & ~killed_q[e];

        assign returned = {1'b0, entry_returned[3*e +: 3]} + {1'b0, entry_returned[12+3*e +: 3]}
                        + {1'b0, entry_returned[24+3*e +: 3]};
        assign passed   = {1'b0, entry_full[3*e +: 3]} + {1'b0, entry_full[12+3*e +: 3]}
                        + {1'b0, entry_full[24+3*e +: 3]};
        assign removed  = {3'd0, returned} + 7'(drop & (drop_tag == 2'(e)))
                        + 7'(suppress & (suppress_tag == 2'(e)));
        assign full_sum = {1'b0, full_q[e]} + {10'd0, passed};

        // Query ended at intake, with no pair queued or in test
        assign over[e] = ended_q[e] & (pending_q[e] == 7'd0) & ~(push_q & (push_tag_q == 2'(e)));

        always_ff @(posedge clk) begin
            if (rst) begin
                in_use_q[e]    <= 1'b0;
                ended_q[e]     <= 1'b0;
                killed_q[e]    <= 1'b0;
                kill_wait_q[e] <= 1'b0;
                reported_q[e]  <= 1'b0;
                pending_q[e]   <= 7'd0;
            end else if (allocated) begin
                in_use_q[e]    <= 1'b1;
                ended_q[e]     <= head_last;
                killed_q[e]    <= 1'b0;
                kill_wait_q[e] <= 1'b0;
                reported_q[e]  <= 1'b0;
                pending_q[e]   <= 7'd0;
            end else begin
                in_use_q[e]    <= in_use_q[e] & ~retired;
                ended_q[e]     <= ended_q[e] | closed;
                killed_q[e]    <= killed_q[e] | first_hit[e];
                kill_wait_q[e] <= (kill_wait_q[e] | first_hit[e]) & ~sent;
                reported_q[e]  <= reported_q[e] | reported;
                pending_q[e]   <= pending_q[e] + 7'(push_q & (push_tag_q == 2'(e))) - removed;
            end
        end

        // Count pairs and full tests, saturating
        always_ff @(posedge clk) begin
            if (allocated) begin
                query_q[e] <= head_query;
                pairs_q[e] <= 13'd1;
                full_q[e]  <= 13'd0;
            end else begin
                if (added & (pairs_q[e] != COUNT_MAX)) begin
                    pairs_q[e] <= pairs_q[e] + 13'd1;
                end
                full_q[e] <= full_sum[13] ? COUNT_MAX : full_sum[12:0];
            end
        end

        assign entry_query[13*e +: 13] = query_q[e];
    end

    // List the new first hits by age
    for (genvar a = 0; a < 4; a++) begin : g_age
        assign aged_hit[a] = first_hit[2'(oldest_q + 2'(a))];
        assign earlier[a]   = (a == 0) ? 3'd0 : 3'(count_ones(aged_hit & 4'((1 << a) - 1)));
    end

    for (genvar k = 0; k < 4; k++) begin : g_new
        logic [1:0] age;

        assign age        = (aged_hit[0] & (earlier[0] == 3'(k))) ? 2'd0
                          : (aged_hit[1] & (earlier[1] == 3'(k))) ? 2'd1
                          : (aged_hit[2] & (earlier[2] == 3'(k))) ? 2'd2
                          : 2'd3;
        assign new_tag[k] = oldest_q + age;
    end

    assign new_count = count_ones(aged_hit);

    // Append them to the waiting kills and send the first
    // An entry has at most one kill waiting, so four places suffice.
    for (genvar p = 0; p < 5; p++) begin : g_list
        assign list_tag[p] = (3'(p) < kill_count_q) ? kill_tag_q[p % 4] : new_tag[2'(3'(p) - kill_count_q)];
    end

    assign list_count = kill_count_q + new_count;
    assign kill_send  = list_count != 3'd0;
    assign kill_pick  = list_tag[0];

    always_ff @(posedge clk) begin
        if (rst) begin
            kill_count_q <= 3'd0;
        end else begin
            kill_count_q <= list_count - 3'(kill_send);
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            kill_tag_q[p] <= list_tag[p + 1];
        end
    end

    // Drive the kill port and the cancel broadcast together
    always_ff @(posedge clk) begin
        if (rst) begin
            kill_valid_q   <= 1'b0;
            kill_query_q   <= 13'd0;
            cancel_valid_q <= 3'd0;
        end else begin
            kill_valid_q   <= kill_send;
            cancel_valid_q <= {3{kill_send}};
            if (kill_send) begin
                kill_query_q <= query_q[kill_pick];
            end
        end
    end

    always_ff @(posedge clk) begin
        cancel_tag_q <= {3{kill_pick}};
    end

    assign kill_valid   = kill_valid_q;
    assign kill_query   = kill_query_q;
    assign cancel_valid = cancel_valid_q;
    assign cancel_tag   = cancel_tag_q;
    assign killed       = killed_q;

    assign entries_in_use = 3'(in_use_q[0]) + 3'(in_use_q[1]) + 3'(in_use_q[2]) + 3'(in_use_q[3]);

endmodule
