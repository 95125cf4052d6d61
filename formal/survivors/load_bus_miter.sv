// Load bus against its mutant

// The slot outputs are compared only where a tile or the dispatcher reads
// them: issue_slot while issue_valid is set, suppress_slot with suppress.
module load_bus_miter (
    input  logic         clk,
    input  logic         rst,
    input  logic         start,
    input  logic [1:0]   start_tile,
    input  logic [1:0]   start_slot,
    input  logic [1:0]   start_tag,
    input  logic [287:0] start_data,
    input  logic [3:0]   killed
);

    logic         available [2];
    logic [3:0]   load_valid [2];
    logic [4:0]   load_addr [2];
    logic [95:0]  load_data [2];
    logic [3:0]   issue_valid [2];
    logic [1:0]   issue_slot [2];
    logic [1:0]   issue_tag [2];
    logic         suppress [2];
    logic [1:0]   suppress_tile [2];
    logic [1:0]   suppress_slot [2];
    logic [1:0]   suppress_tag [2];

    dn_load_bus original (
        .clk          (clk),
        .rst          (rst),
        .start        (start),
        .start_tile   (start_tile),
        .start_slot   (start_slot),
        .start_tag    (start_tag),
        .start_data   (start_data),
        .killed       (killed),
        .available    (available[0]),
        .load_valid   (load_valid[0]),
        .load_addr    (load_addr[0]),
        .load_data    (load_data[0]),
        .issue_valid  (issue_valid[0]),
        .issue_slot   (issue_slot[0]),
        .issue_tag    (issue_tag[0]),
        .suppress     (suppress[0]),
        .suppress_tile(suppress_tile[0]),
        .suppress_slot(suppress_slot[0]),
        .suppress_tag (suppress_tag[0])
    );

    dn_load_bus_mutant mutant (
        .clk          (clk),
        .rst          (rst),
        .start        (start),
        .start_tile   (start_tile),
        .start_slot   (start_slot),
        .start_tag    (start_tag),
        .start_data   (start_data),
        .killed       (killed),
        .available    (available[1]),
        .load_valid   (load_valid[1]),
        .load_addr    (load_addr[1]),
        .load_data    (load_data[1]),
        .issue_valid  (issue_valid[1]),
        .issue_slot   (issue_slot[1]),
        .issue_tag    (issue_tag[1]),
        .suppress     (suppress[1]),
        .suppress_tile(suppress_tile[1]),
        .suppress_slot(suppress_slot[1]),
        .suppress_tag (suppress_tag[1])
    );

    // Compare every output, the slots where they are read
    always_comb begin
        same_available : assert (available[0] == available[1]);
        same_load_valid : assert (load_valid[0] == load_valid[1]);
        same_load_addr : assert (load_addr[0] == load_addr[1]);
        same_load_data : assert (load_data[0] == load_data[1]);
        same_issue_valid : assert (issue_valid[0] == issue_valid[1]);
        same_issue_tag : assert (issue_tag[0] == issue_tag[1]);
        same_suppress : assert (suppress[0] == suppress[1]);
        same_suppress_tile : assert (suppress_tile[0] == suppress_tile[1]);
        same_suppress_tag : assert (suppress_tag[0] == suppress_tag[1]);
        same_issue_slot : assert (issue_valid[0] == 4'd0 || issue_slot[0] == issue_slot[1]);
        same_suppress_slot : assert (!suppress[0] || suppress_slot[0] == suppress_slot[1]);
    end

endmodule
