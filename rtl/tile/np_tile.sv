// Triangle pair test tile

module np_tile #(
    parameter int MULTS = 4
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        load_valid,
    input  logic [4:0]  load_addr,
    input  logic [95:0] load_data,
    input  logic        issue_valid,
    input  logic [1:0]  issue_slot,
    input  logic [1:0]  issue_tag,
    input  logic        cancel_valid,
    input  logic [1:0]  cancel_tag,
    output logic        result_valid,
    output logic [1:0]  result_slot,
    output logic [1:0]  result_tag,
    output logic        result_hit,
    output logic        result_full,
    output logic        result_canceled,
    input  logic        scan_en,
    input  logic        scan_in,
    output logic        scan_out
);

    logic        reset;
    logic        load_valid_q;
    logic [4:0]  load_addr_q;
    logic [95:0] load_data_q;
    logic        issue_valid_q;
    logic [1:0]  issue_slot_q;
    logic [1:0]  issue_tag_q;
    logic        cancel_valid_q;
    logic [1:0]  cancel_tag_q;

    logic [2:0][4:0]  read_index;
    logic [2:0][47:0] read_data;
    logic             head_valid;
    logic [1:0]       head_slot;
    logic             head_canceled;
    logic [3:0]       slot_canceled;
    logic             head_pop;
    logic [3:0]       finish_valid;
    logic [3:0]       finish_hit;
    logic [3:0]       finish_full;

    // Register the inputs at the edge
    always_ff @(posedge clk) begin
        reset <= rst;
        load_addr_q <= load_addr;
        load_data_q <= load_data;
        issue_slot_q <= issue_slot;
        issue_tag_q <= issue_tag;
        cancel_tag_q <= cancel_tag;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            load_valid_q <= 1'b0;
            issue_valid_q <= 1'b0;
            cancel_valid_q <= 1'b0;
        end else begin
            load_valid_q <= load_valid;
            issue_valid_q <= issue_valid;
            cancel_valid_q <= cancel_valid;
        end
    end

    np_regfile u_regfile (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_valid  (load_valid_q),
        .write_address(load_addr_q),
        .write_data   (load_data_q),
        .read_index   (read_index),
        .read_data    (read_data)
    );

    np_engine #(
        .MULTS(MULTS)
    ) u_engine (
        .clk          (clk),
        .rst          (reset),
        .scan_en      (scan_en),
        .head_valid   (head_valid),
        .head_slot    (head_slot),
        .head_canceled(head_canceled),
        .slot_canceled(slot_canceled),
        .head_pop     (head_pop),
        .read_index   (read_index),
        .read_data    (read_data),
        .finish_valid (finish_valid),
        .finish_hit   (finish_hit),
        .finish_full  (finish_full)
    );

    np_sequencer u_sequencer (
        .clk            (clk),
        .rst            (reset),
        .issue_valid    (issue_valid_q),
        .issue_slot     (issue_slot_q),
        .issue_tag      (issue_tag_q),
        .cancel_valid   (cancel_valid_q),
        .cancel_tag     (cancel_tag_q),
        .head_pop       (head_pop),
        .finish_valid   (finish_valid),
        .finish_hit     (finish_hit),
        .finish_full    (finish_full),
        .head_valid     (head_valid),
        .head_slot      (head_slot),
        .head_canceled  (head_canceled),
        .slot_canceled  (slot_canceled),
        .result_valid   (result_valid),
        .result_slot    (result_slot),
        .result_tag     (result_tag),
        .result_hit     (result_hit),
        .result_full    (result_full),
        .result_canceled(result_canceled)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 1'b0;

endmodule
