// Result capture for a group of four tiles

module dn_result_capture (
    input  logic        clk,
    input  logic        rst,

    input  logic [3:0]  result_valid,
    input  logic [7:0]  result_slot,
    input  logic [7:0]  result_tag,
    input  logic [3:0]  result_hit,
    input  logic [3:0]  result_full,
    input  logic [3:0]  result_canceled,

    output logic [3:0]  valid,
    output logic [7:0]  slot,
    output logic [3:0]  entry_hit,
    output logic [11:0] entry_full,
    output logic [11:0] entry_returned,
    output logic [2:0]  full_total,
    output logic [2:0]  reject_total,
    output logic [2:0]  cancel_total
);

    logic [3:0]  valid_q;
    logic [7:0]  slot_q;
    logic [3:0]  entry_hit_q;
    logic [11:0] entry_full_q;
    logic [11:0] entry_returned_q;
    logic [2:0]  full_total_q;
    logic [2:0]  reject_total_q;
    logic [2:0]  cancel_total_q;

    logic [3:0]  mine [4];
    logic [3:0]  full;
    logic [3:0]  reject;
    logic [3:0]  canceled;

    function automatic logic [2:0] count4(input logic [3:0] bits);
        return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
    endfunction

    // Sort the results by tracker entry
    for (genvar e = 0; e < 4; e++) begin : g_entry
        for (genvar t = 0; t < 4; t++) begin : g_tile
            assign mine[e][t] = result_valid[t] & (result_tag[2*t +: 2] == 2'(e));
        end
    end

    assign full     = result_valid & result_full;
    assign reject   = result_valid & ~result_full & ~result_canceled;
    assign canceled = result_valid & result_canceled;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_q          <= 4'd0;
            entry_hit_q      <= 4'd0;
            entry_full_q     <= 12'd0;
            entry_returned_q <= 12'd0;
            full_total_q     <= 3'd0;
            reject_total_q   <= 3'd0;
            cancel_total_q   <= 3'd0;
        end else begin
            valid_q <= result_valid;
            for (int e = 0; e < 4; e++) begin
                entry_hit_q[e]           <= |(mine[e] & result_hit);
                entry_full_q[3*e +: 3]     <= count4(mine[e] & result_full);
                entry_returned_q[3*e +: 3] <= count4(mine[e]);
            end
            full_total_q   <= count4(full);
            reject_total_q <= count4(reject);
            cancel_total_q <= count4(canceled);
        end
    end

    always_ff @(posedge clk) begin
        slot_q <= result_slot;
    end

    assign valid          = valid_q;
    assign slot           = slot_q;
    assign entry_hit      = entry_hit_q;
    assign entry_full     = entry_full_q;
    assign entry_returned = entry_returned_q;
    assign full_total     = full_total_q;
    assign reject_total   = reject_total_q;
    assign cancel_total   = cancel_total_q;

endmodule
