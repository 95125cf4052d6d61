// Slot order, cancel and result port

// Cancel is resolved here: a slot that is canceled when the engine finishes
// it (or in that cycle) returns a canceled result. A hit that is not canceled
// goes straight to the result flops. Any other result goes there too when the
// port is free, else it waits in its slot's pending entry.
module np_sequencer (
    input  logic       clk,
    input  logic       rst,
    input  logic       issue_valid,
    input  logic [1:0] issue_slot,
    input  logic [1:0] issue_tag,
    input  logic       cancel_valid,
    input  logic [1:0] cancel_tag,
    input  logic       head_pop,
    input  logic [3:0] finish_valid,
    input  logic [3:0] finish_hit,
    input  logic [3:0] finish_full,
    output logic       head_valid,
    output logic [1:0] head_slot,
    output logic       head_canceled,
    output logic [3:0] slot_canceled,
    output logic       result_valid,
    output logic [1:0] result_slot,
    output logic [1:0] result_tag,
    output logic       result_hit,
    output logic       result_full,
    output logic       result_canceled
);

    logic [3:0]      busy;
    logic [3:0][1:0] tag;
    logic [3:0]      canceled;
    logic [3:0]      pending;
    logic [3:0]      pending_full;
    logic [3:0]      pending_canceled;

    logic [3:0][1:0] order;
    logic [1:0]      order_read;
    logic [1:0]      order_write;
    logic [2:0]      order_count;

    logic [3:0] cancel_match;
    logic [3:0] hit_now;
    logic [3:0] other_now;
    logic       direct_any;
    logic [1:0] direct_slot;
    logic       hit_any;
    logic [1:0] hit_slot;
    logic       pending_any;
    logic [1:0] pending_slot;

    // Match the cancel against issued slots
    always_comb begin
        for (int slot = 0; slot < 4; slot++) begin
            cancel_match[slot] = cancel_valid && busy[slot] && (tag[slot] == cancel_tag);
        end
    end

    assign slot_canceled = canceled | cancel_match;

    // Track issued slots
    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= '0;
            canceled <= '0;
            tag <= '0;
        end else begin
            canceled <= canceled | cancel_match;
            busy <= busy & ~finish_valid;
            if (issue_valid) begin
                busy[issue_slot] <= 1'b1;
                tag[issue_slot] <= issue_tag;
                canceled[issue_slot] <= cancel_valid && (cancel_tag == issue_tag);
            end
        end
    end

    // Keep the issue order
    always_ff @(posedge clk) begin
        if (issue_valid) begin
            order[order_write] <= issue_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            order_read <= 2'd0;
            order_write <= 2'd0;
            order_count <= 3'd0;
        end else begin
            if (issue_valid) begin
                order_write <= order_write + 2'd1;
            end
            if (head_pop) begin
                order_read <= order_read + 2'd1;
            end
            order_count <= order_count + 3'(issue_valid) - 3'(head_pop);
        end
    end

    assign head_valid = (order_count != 3'd0);
    assign head_slot = order[order_read];
    assign head_canceled = canceled[head_slot];

    // Pick a hit, else a pending result, else a result finished now
    always_comb begin
        hit_now = finish_valid & finish_hit & ~slot_canceled;
        other_now = finish_valid & ~hit_now;
        hit_any = |hit_now;
        hit_slot = 2'd0;
        for (int slot = 3; slot >= 0; slot--) begin
            if (hit_now[slot]) begin
                hit_slot = 2'(slot);
            end
        end
        pending_any = |pending;
        pending_slot = 2'd0;
        for (int slot = 3; slot >= 0; slot--) begin
            if (pending[slot]) begin
                pending_slot = 2'(slot);
            end
        end
        direct_any = !hit_any && !pending_any && (|other_now);
        direct_slot = 2'd0;
        for (int slot = 3; slot >= 0; slot--) begin
            if (other_now[slot]) begin
                direct_slot = 2'(slot);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pending <= '0;
            pending_full <= '0;
            pending_canceled <= '0;
        end else begin
            if (!hit_any && pending_any) begin
                pending[pending_slot] <= 1'b0;
            end
            for (int slot = 0; slot < 4; slot++) begin
                if (other_now[slot] && !(direct_any && direct_slot == 2'(slot))) begin
                    pending[slot] <= 1'b1;
                    pending_full[slot] <= finish_full[slot] && !slot_canceled[slot];
                    pending_canceled[slot] <= slot_canceled[slot];
                end
            end
        end
    end

    // Drive the result port from flops
    always_ff @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
            result_slot <= 2'd0;
            result_tag <= 2'd0;
            result_hit <= 1'b0;
            result_full <= 1'b0;
            result_canceled <= 1'b0;
        end else if (hit_any) begin
            result_valid <= 1'b1;
            result_slot <= hit_slot;
            result_tag <= tag[hit_slot];
            result_hit <= 1'b1;
            result_full <= 1'b1;
            result_canceled <= 1'b0;
        end else if (pending_any) begin
            result_valid <= 1'b1;
            result_slot <= pending_slot;
            result_tag <= tag[pending_slot];
            result_hit <= 1'b0;
            result_full <= pending_full[pending_slot];
            result_canceled <= pending_canceled[pending_slot];
        end else if (direct_any) begin
            result_valid <= 1'b1;
            result_slot <= direct_slot;
            result_tag <= tag[direct_slot];
            result_hit <= 1'b0;
            result_full <= finish_full[direct_slot] && !slot_canceled[direct_slot];
            result_canceled <= slot_canceled[direct_slot];
        end else begin
            result_valid <= 1'b0;
            result_hit <= 1'b0;
            result_full <= 1'b0;
            result_canceled <= 1'b0;
        end
    end

endmodule
