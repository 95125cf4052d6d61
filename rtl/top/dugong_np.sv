// Narrow-phase collision unit

module dugong_np (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         pair_valid,
    output logic         pair_ready,
    input  logic [167:0] pair_data,

    output logic         kill_valid,
    output logic [12:0]  kill_query,

    input  logic         fill_valid,
    output logic         fill_ready,
    input  logic [63:0]  fill_data,

    output logic         verdict_valid,
    input  logic         verdict_ready,
    output logic [39:0]  verdict_data,

    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [11:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    logic         rst;
    logic         reg_rst;

    // Pair path
    logic         head_valid;
    logic [167:0] head_data;
    logic [2:0]   head_older;
    logic         head_pop;
    logic         pair_accepted;
    logic         pair_port_empty;
    logic         queue_push;
    logic [1:0]   queue_tag;
    logic         queue_room;
    logic         queue_empty;
    logic         lookup_ok;
    logic [1:0]   lookup_entry;
    logic         dispatch_valid;
    logic [1:0]   dispatch_tag;
    logic [1:0]   dispatch_entry;
    logic [143:0] dispatch_obstacle;
    logic         dispatch_ready;
    logic [143:0] dispatch_robot;
    logic         dispatch_pop;
    logic         dispatch_drop;
    logic         suppress;
    logic [1:0]   suppress_tag;

    // Transform lane and memories
    logic         write_valid;
    logic         write_vertex;
    logic [9:0]   write_index;
    logic [47:0]  write_data;
    logic [2:0]   stage_valid;
    logic [2:0]   stage_vertex;
    logic [29:0]  stage_index;
    logic         lane_idle;
    logic         fetch_waiting;
    logic         fill_accepted;
    logic         fill_reserved;
    logic         index_read_valid;
    logic [9:0]   index_read_triangle;
    logic [119:0] index_rdata;
    logic [3:0]   vertex_read_valid;
    logic [31:0]  vertex_read_row;
    logic [191:0] vertex_rdata;

    // Tiles
    logic [11:0]  load_valid;
    logic [14:0]  load_addr;
    logic [287:0] load_data;
    logic [11:0]  issue_valid;
    logic [5:0]   issue_slot;
    logic [5:0]   issue_tag;
    logic [2:0]   cancel_valid;
    logic [5:0]   cancel_tag;
    logic [11:0]  result_valid;
    logic [23:0]  result_slot;
    logic [23:0]  result_tag;
    logic [11:0]  result_hit;
    logic [11:0]  result_full;
    logic [11:0]  result_canceled;

    // Captured results
    logic [11:0]  captured_valid;
    logic [23:0]  captured_slot;
    logic [11:0]  entry_hit;
    logic [35:0]  entry_full;
    logic [35:0]  entry_returned;
    logic [8:0]   full_total;
    logic [8:0]   reject_total;
    logic [8:0]   cancel_total;

    // Tracker and verdicts
    logic [3:0]   killed;
    logic         verdict_push;
    logic [39:0]  verdict_next;
    logic         verdict_room;
    logic         verdict_accepted;
    logic         verdict_empty;
    logic [2:0]   entries_in_use;
    logic [51:0]  entry_query;

    // Register port
    logic         request;
    logic         held_write;
    logic [9:0]   held_addr;
    logic [31:0]  held_wdata;
    logic         acknowledge;
    logic [31:0]  core_rdata;

    // Synchronize the resets
    dn_reset_sync u_core_reset (
        .clk        (clk),
        .async_rst_n(rst_n),
        .sync_rst   (rst)
    );

    dn_reset_sync u_reg_reset (
        .clk        (reg_clk),
        .async_rst_n(reg_rst_n),
        .sync_rst   (reg_rst)
    );

    // Pair intake
    dn_pair_port u_pair_port (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .pair_valid(pair_valid),
        .pair_ready(pair_ready),
        .pair_data (pair_data),
        .head_valid(head_valid),
        .head_data (head_data),
        .head_older(head_older),
        .head_pop  (head_pop),
        .accepted  (pair_accepted),
        .empty     (pair_port_empty)
    );

    dn_pair_queue u_pair_queue (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .push         (queue_push),
        .push_tag     (queue_tag),
        .push_entry   (lookup_entry),
        .push_obstacle(head_data[143:0]),
        .room         (queue_room),
        .head_valid   (dispatch_valid),
        .head_tag     (dispatch_tag),
        .head_entry   (dispatch_entry),
        .head_obstacle(dispatch_obstacle),
        .pop          (dispatch_pop),
        .empty        (queue_empty)
    );

    // Robot triangle fetch
    dn_robot_cache u_robot_cache (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .lookup_triangle    (head_data[154:145]),
        .lookup_older       (head_older),
        .lookup_ok          (lookup_ok),
        .lookup_entry       (lookup_entry),
        .lookup_done        (queue_push),
        .head_entry         (dispatch_entry),
        .pop                (dispatch_pop),
        .head_ready         (dispatch_ready),
        .head_robot         (dispatch_robot),
        .write_valid        (write_valid),
        .write_vertex       (write_vertex),
        .write_index        (write_index),
        .stage_valid        (stage_valid),
        .stage_vertex       (stage_vertex),
        .stage_index        (stage_index),
        .index_read_valid   (index_read_valid),
        .index_read_triangle(index_read_triangle),
        .index_rdata        (index_rdata),
        .vertex_read_valid  (vertex_read_valid),
        .vertex_read_row    (vertex_read_row),
        .vertex_rdata       (vertex_rdata),
        .fetch_waiting      (fetch_waiting)
    );

    // Transform lane and banks
    dn_transform_lane u_lane (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .fill_valid     (fill_valid),
        .fill_ready     (fill_ready),
        .fill_data      (fill_data),
        .fetch_waiting  (fetch_waiting),
        .write_valid    (write_valid),
        .write_vertex   (write_vertex),
        .write_index    (write_index),
        .write_data     (write_data),
        .stage_valid    (stage_valid),
        .stage_vertex   (stage_vertex),
        .stage_index    (stage_index),
        .idle           (lane_idle),
        .accepted       (fill_accepted),
        .reserved       (fill_reserved)
    );

    dn_memories u_memories (
        .clk                (clk),
        .rst                (rst),
        .write_valid        (write_valid),
        .write_vertex       (write_vertex),
        .write_index        (write_index),
        .write_data         (write_data),
        .index_read_valid   (index_read_valid),
        .index_read_triangle(index_read_triangle),
        .index_rdata        (index_rdata),
        .vertex_read_valid  (vertex_read_valid),
        .vertex_read_row    (vertex_read_row),
        .vertex_rdata       (vertex_rdata)
    );

    // Dispatch to the tiles
    dn_dispatcher u_dispatcher (
        .clk         (clk),
        .rst         (rst),
        .head_valid  (dispatch_valid),
        .head_tag    (dispatch_tag),
        .head_ready  (dispatch_ready),
        .head_data   ({dispatch_obstacle, dispatch_robot}),
        .killed      (killed),
        .pop         (dispatch_pop),
        .drop        (dispatch_drop),
        .result_valid(captured_valid),
        .result_slot (captured_slot),
        .load_valid  (load_valid),
        .load_addr   (load_addr),
        .load_data   (load_data),
        .issue_valid (issue_valid),
        .issue_slot  (issue_slot),
        .issue_tag   (issue_tag),
        .suppress    (suppress),
        .suppress_tag(suppress_tag)
    );

    // Tiles, four to a load bus
    for (genvar i = 0; i < 12; i++) begin : g_tile
        localparam int BUS   = (i % 6) / 2;
        localparam int LOCAL = (i % 2) + 2 * (i / 6);

        np_tile u_tile (
            .clk            (clk),
            .rst            (rst),
            .load_valid     (load_valid[i]),
            .load_addr      (load_addr[5*BUS +: 5]),
            .load_data      (load_data[96*BUS +: 96]),
            .issue_valid    (issue_valid[i]),
            .issue_slot     (issue_slot[2*BUS +: 2]),
            .issue_tag      (issue_tag[2*BUS +: 2]),
            .cancel_valid   (cancel_valid[BUS]),
            .cancel_tag     (cancel_tag[2*BUS +: 2]),
            .result_valid   (result_valid[4*BUS + LOCAL]),
            .result_slot    (result_slot[2*(4*BUS + LOCAL) +: 2]),
            .result_tag     (result_tag[2*(4*BUS + LOCAL) +: 2]),
            .result_hit     (result_hit[4*BUS + LOCAL]),
            .result_full    (result_full[4*BUS + LOCAL]),
            .result_canceled(result_canceled[4*BUS + LOCAL]),
            .scan_en        (scan_en),
            .scan_in        (scan_in[i]),
            .scan_out       (scan_out[i])
        );
    end

    // Capture results beside each group of tiles
    for (genvar g = 0; g < 3; g++) begin : g_capture
        logic [3:0] group_valid;
        logic [7:0] group_slot;

        dn_result_capture u_capture (
            .clk            (clk),
            .rst            (rst),
            .result_valid   (result_valid[4*g +: 4]),
            .result_slot    (result_slot[8*g +: 8]),
            .result_tag     (result_tag[8*g +: 8]),
            .result_hit     (result_hit[4*g +: 4]),
            .result_full    (result_full[4*g +: 4]),
            .result_canceled(result_canceled[4*g +: 4]),
            .valid          (group_valid),
            .slot           (group_slot),
            .entry_hit      (entry_hit[4*g +: 4]),
            .entry_full     (entry_full[12*g +: 12]),
            .entry_returned (entry_returned[12*g +: 12]),
            .full_total     (full_total[3*g +: 3]),
            .reject_total   (reject_total[3*g +: 3]),
            .cancel_total   (cancel_total[3*g +: 3])
        );

        // Return the per-tile view in tile order
        for (genvar j = 0; j < 4; j++) begin : g_local
            localparam int TILE = 2 * g + (j % 2) + 6 * (j / 2);

            assign captured_valid[TILE]          = group_valid[j];
            assign captured_slot[2*TILE +: 2]    = group_slot[2*j +: 2];
        end
    end

    // Track queries, kills and verdicts
    dn_query_tracker u_tracker (
        .clk           (clk),
        .rst           (rst),
        .head_valid    (head_valid),
        .head_query    (head_data[167:155]),
        .head_last     (head_data[144]),
        .head_pop      (head_pop),
        .push          (queue_push),
        .push_tag      (queue_tag),
        .queue_room    (queue_room),
        .lookup_ok     (lookup_ok),
        .drop          (dispatch_drop),
        .drop_tag      (dispatch_tag),
        .suppress      (suppress),
        .suppress_tag  (suppress_tag),
        .entry_hit     (entry_hit),
        .entry_full    (entry_full),
        .entry_returned(entry_returned),
        .kill_valid    (kill_valid),
        .kill_query    (kill_query),
        .cancel_valid  (cancel_valid),
        .cancel_tag    (cancel_tag),
        .killed        (killed),
        .verdict_push  (verdict_push),
        .verdict_data  (verdict_next),
        .verdict_room  (verdict_room),
        .entries_in_use(entries_in_use),
        .entry_query   (entry_query)
    );

    dn_verdict_queue u_verdict_queue (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .push         (verdict_push),
        .push_data    (verdict_next),
        .room         (verdict_room),
        .verdict_valid(verdict_valid),
        .verdict_ready(verdict_ready),
        .verdict_data (verdict_data),
        .accepted     (verdict_accepted),
        .empty        (verdict_empty)
    );

    // Register port
    dn_reg_bridge u_reg_bridge (
        .reg_clk    (reg_clk),
        .reg_rst    (reg_rst),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .request    (request),
        .held_write (held_write),
        .held_addr  (held_addr),
        .held_wdata (held_wdata),
        .acknowledge(acknowledge),
        .core_rdata (core_rdata)
    );

    dn_register_file u_registers (
        .clk             (clk),
        .rst             (rst),
        .request         (request),
        .held_write      (held_write),
        .held_addr       (held_addr),
        .held_wdata      (held_wdata),
        .acknowledge     (acknowledge),
        .core_rdata      (core_rdata),
        .pair_accepted   (pair_accepted),
        .full_results    (4'(full_total[2:0]) + 4'(full_total[5:3]) + 4'(full_total[8:6])),
        .reject_results  (4'(reject_total[2:0]) + 4'(reject_total[5:3]) + 4'(reject_total[8:6])),
        .kill_sent       (kill_valid),
        .verdict_accepted(verdict_accepted),
        .fill_accepted   (fill_accepted),
        .fill_reserved   (fill_reserved),
        .cancel_results  (4'(cancel_total[2:0]) + 4'(cancel_total[5:3]) + 4'(cancel_total[8:6])),
        .entries_in_use  (entries_in_use),
        .intake_empty    (pair_port_empty & queue_empty),
        .lane_idle       (lane_idle),
        .verdict_empty   (verdict_empty)
    );

    // Top chains are stitched after synthesis
    assign scan_out[15:12] = 4'd0;

    // Check that every first hit reaches the kill port within 5 cycles
    for (genvar e = 0; e < 4; e++) begin : g_kill_check
        logic [11:0] tile_hit;
        logic [2:0]  waited_q;
        logic        kill_seen;

        for (genvar i = 0; i < 12; i++) begin : g_tile
            assign tile_hit[i] = result_valid[i] & result_hit[i] & (result_tag[2*i +: 2] == 2'(e));
        end

        assign kill_seen = kill_valid & (kill_query == entry_query[13*e +: 13]);

        always_ff @(posedge clk) begin
            if (rst | kill_seen) begin
                waited_q <= 3'd0;
            end else if (waited_q != 3'd0) begin
                waited_q <= waited_q + 3'd1;
            end else if (|tile_hit & ~killed[e]) begin
                waited_q <= 3'd1;
            end
        end

        always @(posedge clk) begin
            if (!rst) begin
                kill_within_five : assert ((waited_q != 3'd5) | kill_seen);
            end
        end
    end

endmodule
