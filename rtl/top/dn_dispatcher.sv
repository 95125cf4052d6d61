// Dispatcher

module dn_dispatcher (
    input  logic         clk,
    input  logic         rst,

    input  logic         head_valid,
    input  logic [1:0]   head_tag,
    input  logic         head_ready,
    input  logic [287:0] head_data,
    input  logic [3:0]   killed,
    output logic         pop,
    output logic         drop,

    input  logic [11:0]  result_valid,
    input  logic [23:0]  result_slot,

    output logic [11:0]  load_valid,
    output logic [14:0]  load_addr,
    output logic [287:0] load_data,
    output logic [11:0]  issue_valid,
    output logic [5:0]   issue_slot,
    output logic [5:0]   issue_tag,

    output logic         suppress,
    output logic [1:0]   suppress_tag
);

    logic [3:0] free_q [12];

    logic [1:0] best_tile_q [3];
    logic [1:0] best_slot_q [3];
    logic [2:0] best_count_q [3];

    logic [2:0] available;
    logic [2:0] usable;
    logic [1:0] chosen;
    logic       dispatch;

    logic [2:0] start;
    logic [2:0] bus_suppress;
    logic [1:0] bus_suppress_tile [3];
    logic [1:0] bus_suppress_slot [3];
    logic [1:0] bus_suppress_tag [3];
    logic [3:0] bus_load_valid [3];
    logic [3:0] bus_issue_valid [3];

    // Tile of local position j on bus g
    function automatic int tile_of(input int g, input int j);
        return 2 * g + (j % 2) + 6 * (j / 2);
    endfunction

    // Pick each bus's tile with the most free slots, one cycle ahead
    for (genvar g = 0; g < 3; g++) begin : g_best
        logic [2:0] count [4];
        logic [1:0] tile;
        logic [2:0] most;
        logic [2:0] mask;

        for (genvar j = 0; j < 4; j++) begin : g_count
            assign count[j] = 3'(free_q[tile_of(g, j)][0]) + 3'(free_q[tile_of(g, j)][1])
                            + 3'(free_q[tile_of(g, j)][2]) + 3'(free_q[tile_of(g, j)][3]);
        end

        always_comb begin
            tile = 2'd0;
            most = count[0];
            for (int j = 1; j < 4; j++) begin
                if (count[j] > most) begin
                    tile = 2'(j);
                    most = count[j];
                end
            end
        end

        // Slot 3 is taken when slots 0 to 2 are busy
        assign mask = free_q[tile_of(g, 0)][2:0] & {3{tile == 2'd0}}
                    | free_q[tile_of(g, 1)][2:0] & {3{tile == 2'd1}}
                    | free_q[tile_of(g, 2)][2:0] & {3{tile == 2'd2}}
                    | free_q[tile_of(g, 3)][2:0] & {3{tile == 2'd3}};

        always_ff @(posedge clk) begin
            if (rst) begin
                best_count_q[g] <= 3'd0;
            end else begin
                best_count_q[g] <= most;
            end
        end

        always_ff @(posedge clk) begin
            best_tile_q[g] <= tile;
            best_slot_q[g] <= mask[0] ? 2'd0 : mask[1] ? 2'd1 : mask[2] ? 2'd2 : 2'd3;
        end

        assign usable[g] = available[g] & (best_count_q[g] != 3'd0);
    end

    // Send the head pair to the free bus with the emptiest tile
    always_comb begin
        chosen = 2'd0;
        for (int g = 2; g >= 0; g--) begin
            if (usable[g] & ((best_count_q[g] >= best_count_q[chosen]) | ~usable[chosen])) begin
                chosen = 2'(g);
            end
        end
    end

    assign drop     = head_valid & killed[head_tag];
    assign dispatch = head_valid & ~killed[head_tag] & head_ready & (|usable);
    assign pop      = drop | dispatch;

    for (genvar g = 0; g < 3; g++) begin : g_bus
        assign start[g] = dispatch & (chosen == 2'(g));

        dn_load_bus u_bus (
            .clk          (clk),
            .rst          (rst),
            .start        (start[g]),
            .start_tile   (best_tile_q[g]),
            .start_slot   (best_slot_q[g]),
            .start_tag    (head_tag),
            .start_data   (head_data),
            .killed       (killed),
            .available    (available[g]),
            .load_valid   (bus_load_valid[g]),
            .load_addr    (load_addr[5*g +: 5]),
            .load_data    (load_data[96*g +: 96]),
            .issue_valid  (bus_issue_valid[g]),
            .issue_slot   (issue_slot[2*g +: 2]),
            .issue_tag    (issue_tag[2*g +: 2]),
            .suppress     (bus_suppress[g]),
            .suppress_tile(bus_suppress_tile[g]),
            .suppress_slot(bus_suppress_slot[g]),
            .suppress_tag (bus_suppress_tag[g])
        );

        for (genvar j = 0; j < 4; j++) begin : g_tile
            assign load_valid[tile_of(g, j)]  = bus_load_valid[g][j];
            assign issue_valid[tile_of(g, j)] = bus_issue_valid[g][j];
        end
    end

    // Take a slot at dispatch, give it back at its result or when freed
    for (genvar g = 0; g < 3; g++) begin : g_free
        for (genvar j = 0; j < 4; j++) begin : g_tile
            localparam int TILE = tile_of(g, j);

            logic [3:0] taken;
            logic [3:0] returned;
            logic [3:0] released;

            assign taken    = (4'd1 << best_slot_q[g]) & {4{start[g] & (best_tile_q[g] == 2'(j))}};
            assign returned = (4'd1 << result_slot[2*TILE +: 2]) & {4{result_valid[TILE]}};
            assign released = (4'd1 << bus_suppress_slot[g]) & {4{bus_suppress[g] & (bus_suppress_tile[g] == 2'(j))}};

            always_ff @(posedge clk) begin
                if (rst) begin
                    free_q[TILE] <= 4'hF;
                end else begin
                    free_q[TILE] <= (free_q[TILE] & ~taken) | returned | released;
                end
            end
        end
    end

    // Starts are one a cycle, so at most one slot is freed a cycle
    assign suppress     = |bus_suppress;
    assign suppress_tag = bus_suppress_tag[0] & {2{bus_suppress[0]}}
                        | bus_suppress_tag[1] & {2{bus_suppress[1]}}
                        | bus_suppress_tag[2] & {2{bus_suppress[2]}};

endmodule
