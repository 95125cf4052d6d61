// Load bus for a group of four tiles

module dn_load_bus (
    input  logic         clk,
    input  logic         rst,

    input  logic         start,
    input  logic [1:0]   start_tile,
    input  logic [1:0]   start_slot,
    input  logic [1:0]   start_tag,
    input  logic [287:0] start_data,
    input  logic [3:0]   killed,
    output logic         available,

    output logic [3:0]   load_valid,
    output logic [4:0]   load_addr,
    output logic [95:0]  load_data,

    output logic [3:0]   issue_valid,
    output logic [1:0]   issue_slot,
    output logic [1:0]   issue_tag,

    output logic         suppress,
    output logic [1:0]   suppress_tile,
    output logic [1:0]   suppress_slot,
    output logic [1:0]   suppress_tag
);

    logic [1:0]   beat_q;
    logic [1:0]   tile_q;
    logic [1:0]   slot_q;
    logic [1:0]   tag_q;
    logic [287:0] data_q;
    logic [3:0]   load_valid_q;
    logic [4:0]   load_addr_q;
    logic [3:0]   issue_valid_q;
    logic [1:0]   issue_slot_q;
    logic [1:0]   issue_tag_q;
    logic         last_beat;

    assign last_beat = beat_q == 2'd3;
    assign available = (beat_q == 2'd0) | last_beat;

    // A slot of a query killed during its load is freed, not issued
    assign suppress      = last_beat & killed[tag_q];
    assign suppress_tile = tile_q;
    assign suppress_slot = slot_q;
    assign suppress_tag  = tag_q;

    // Step through the three beats
    always_ff @(posedge clk) begin
        if (rst) begin
            beat_q       <= 2'd0;
            load_valid_q <= 4'd0;
        end else if (start) begin
            beat_q       <= 2'd1;
            load_valid_q <= 4'd1 << start_tile;
        end else if (last_beat) begin
            beat_q       <= 2'd0;
            load_valid_q <= 4'd0;
        end else if (beat_q != 2'd0) begin
            beat_q       <= beat_q + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            tile_q      <= start_tile;
            slot_q      <= start_slot;
            tag_q       <= start_tag;
            load_addr_q <= 5'd6 * {3'd0, start_slot};
        end else begin
            load_addr_q <= load_addr_q + 5'd2;
        end
    end

    // Shift the pair down by two vertices a beat
    // The top third is read only in the cycle after a start, so it is
    // loaded in every cycle without an enable. The rest is loaded whenever
    // the bus could start, not on the start itself, so that the dispatch
    // decision does not select 192 data flops. Data loaded without a start
    // is never sent, because load_valid stays low.
    always_ff @(posedge clk) begin
        data_q[287:192] <= start_data[287:192];
        data_q[191:0]   <= available ? start_data[191:0] : data_q[287:96];
    end

    // Issue in the cycle after the last beat
    always_ff @(posedge clk) begin
        if (rst) begin
            issue_valid_q <= 4'd0;
        end else begin
            issue_valid_q <= (4'd1 << tile_q) & {4{last_beat & ~killed[tag_q]}};
        end
    end

    always_ff @(posedge clk) begin
        issue_slot_q <= slot_q;
        issue_tag_q  <= tag_q;
    end

    assign load_valid  = load_valid_q;
    assign load_addr   = load_addr_q;
    assign load_data   = data_q[95:0];
    assign issue_valid = issue_valid_q;
    assign issue_slot  = issue_slot_q;
    assign issue_tag   = issue_tag_q;

endmodule
