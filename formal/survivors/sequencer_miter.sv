// Tile sequencer with free idle slots

// The second copy sees its own free issue_slot in every cycle in which
// issue_valid is low, so any output that differs shows a read of the slot
// without issue_valid.
module sequencer_miter (
    input  logic       clk,
    input  logic       rst,
    input  logic       issue_valid,
    input  logic [1:0] issue_slot,
    input  logic [1:0] idle_slot,
    input  logic [1:0] issue_tag,
    input  logic       cancel_valid,
    input  logic [1:0] cancel_tag,
    input  logic       head_pop,
    input  logic [3:0] finish_valid,
    input  logic [3:0] finish_hit,
    input  logic [3:0] finish_full
);

    logic       head_valid [2];
    logic [1:0] head_slot [2];
    logic       head_canceled [2];
    logic [3:0] slot_canceled [2];
    logic       result_valid [2];
    logic [1:0] result_slot [2];
    logic [1:0] result_tag [2];
    logic       result_hit [2];
    logic       result_full [2];
    logic       result_canceled [2];

    np_sequencer original (
        .clk            (clk),
        .rst            (rst),
        .issue_valid    (issue_valid),
        .issue_slot     (issue_slot),
        .issue_tag      (issue_tag),
        .cancel_valid   (cancel_valid),
        .cancel_tag     (cancel_tag),
        .head_pop       (head_pop),
        .finish_valid   (finish_valid),
        .finish_hit     (finish_hit),
        .finish_full    (finish_full),
        .head_valid     (head_valid[0]),
        .head_slot      (head_slot[0]),
        .head_canceled  (head_canceled[0]),
        .slot_canceled  (slot_canceled[0]),
        .result_valid   (result_valid[0]),
        .result_slot    (result_slot[0]),
        .result_tag     (result_tag[0]),
        .result_hit     (result_hit[0]),
        .result_full    (result_full[0]),
        .result_canceled(result_canceled[0])
    );

`ifdef BAD
    np_sequencer_mutant copy (
`else
    np_sequencer copy (
`endif
        .clk            (clk),
        .rst            (rst),
        .issue_valid    (issue_valid),
        .issue_slot     (issue_valid ? issue_slot : idle_slot),
        .issue_tag      (issue_tag),
        .cancel_valid   (cancel_valid),
        .cancel_tag     (cancel_tag),
        .head_pop       (head_pop),
        .finish_valid   (finish_valid),
        .finish_hit     (finish_hit),
        .finish_full    (finish_full),
        .head_valid     (head_valid[1]),
        .head_slot      (head_slot[1]),
        .head_canceled  (head_canceled[1]),
        .slot_canceled  (slot_canceled[1]),
        .result_valid   (result_valid[1]),
        .result_slot    (result_slot[1]),
        .result_tag     (result_tag[1]),
        .result_hit     (result_hit[1]),
        .result_full    (result_full[1]),
        .result_canceled(result_canceled[1])
    );

    // Compare every output in every cycle
    always_comb begin
        same_head_valid : assert (head_valid[0] == head_valid[1]);
        same_head_slot : assert (head_slot[0] == head_slot[1]);
        same_head_canceled : assert (head_canceled[0] == head_canceled[1]);
        same_slot_canceled : assert (slot_canceled[0] == slot_canceled[1]);
        same_result_valid : assert (result_valid[0] == result_valid[1]);
        same_result_slot : assert (result_slot[0] == result_slot[1]);
        same_result_tag : assert (result_tag[0] == result_tag[1]);
        same_result_hit : assert (result_hit[0] == result_hit[1]);
        same_result_full : assert (result_full[0] == result_full[1]);
        same_result_canceled : assert (result_canceled[0] == result_canceled[1]);
    end

endmodule
