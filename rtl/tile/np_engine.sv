// Pair test engine

// Each context register set has one owner at a time, and a new owner's load
// is written only after the last operand read of the previous owner. Normals
// and distance vectors alternate between two banks, so the next slot's
// normals are formed while the current slot's distances still read theirs.
module np_engine #(
    parameter int MULTS = 4
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             head_valid,
    input  logic [1:0]       head_slot,
    input  logic             head_canceled,
    input  logic [3:0]       slot_canceled,
    output logic             head_pop,
    output logic [2:0][4:0]  read_index,
    input  logic [2:0][47:0] read_data,
    output logic [3:0]       finish_valid,
    output logic [3:0]       finish_hit,
    output logic [3:0]       finish_full
);

    // Result destinations
    localparam logic [2:0] TO_NORMAL = 3'd0;
    localparam logic [2:0] TO_CROSS = 3'd1;
    localparam logic [2:0] TO_DISTANCE = 3'd2;
    localparam logic [2:0] TO_ORIENTATION = 3'd3;
    localparam logic [2:0] TO_COPLANAR = 3'd4;

    // Job streams
    localparam logic [1:0] STREAM_TAIL = 2'd0;
    localparam logic [1:0] STREAM_SIGN = 2'd1;
    localparam logic [1:0] STREAM_NORMAL = 2'd2;

    localparam int COUNT_WIDTH = 4;

    // Context registers

    logic [50:0]      obstacle_edge_first;
    logic [50:0]      obstacle_edge_second;
    logic [50:0]      robot_edge_first;
    logic [50:0]      robot_edge_second;
    logic [1:0][2:0][50:0] robot_to_obstacle;
    logic [1:0][2:0][50:0] obstacle_to_robot;
    logic [4:0][50:0] tail_vectors;
    logic [1:0][5:0][33:0] normals;
    logic [5:0][33:0] cross_products;

    logic [3:0][50:0]  cross_vectors;
    logic [17:0][50:0] difference_vectors;
    logic [5:0][101:0] normal_vectors;

    // Readiness of lane results for dispatch
    logic [1:0][5:0] normal_ready;
    logic [5:0]      cross_ready;

    // Flags written by dot and coplanar jobs
    logic [1:0][5:0] distance_positive;
    logic [1:0][5:0] distance_negative;
    logic [1:0][5:0] distance_ready;
    logic [1:0][1:0] orientation_positive;
    logic [1:0][1:0] orientation_ready;
    logic [17:0]     coplanar_positive;
    logic [17:0]     coplanar_negative;
    logic [17:0]     coplanar_ready;

    // Normal stream
    logic                   normal_active;
    logic [1:0]             normal_slot;
    logic [COUNT_WIDTH-1:0] normal_next;
    logic                   normal_bank;

    // Slot with its normals issued, waiting for the distance stream
    logic       crossed_valid;
    logic [1:0] crossed_slot;
    logic       crossed_bank;

    // Distance stream
    logic                   sign_active;
    logic [1:0]             sign_slot;
    logic [COUNT_WIDTH-1:0] sign_next;
    logic                   sign_bank;
    logic                   sign_epoch;

    // Slots whose distances are issued, waiting for their signs
    logic [1:0]      sign_finish_valid;
    logic [1:0][1:0] sign_finish_slot;
    logic [1:0][1:0] sign_finish_axis;
    logic [1:0]      sign_finish_degenerate;
    logic            capture_wait;
    logic            capture_wait_bank;
    logic            capture_wait_epoch;
    logic            capture_valid;
    logic            capture_bank;
    logic            capture_epoch;

    // Owner of the edge vectors and the distance vectors of its bank
    logic       edge_valid;
    logic [1:0] edge_slot;
    logic       edge_done;

    // Tail stream
    logic                   tail_active;
    logic [1:0]             tail_slot;
    logic                   tail_coplanar;
    logic [2:0][1:0]        tail_robot_order;
    logic [2:0][1:0]        tail_obstacle_order;
    logic [1:0]             tail_axis;
    logic [COUNT_WIDTH-1:0] tail_next;
    logic [2:0]             tail_round;
    logic                   tail_epoch;
    logic                   tail_loaded;
    logic                   tail_load_pending;
    logic [1:0]             tail_finish_valid;
    logic [1:0][1:0]        tail_finish_slot;
    logic [1:0]             tail_finish_coplanar;

    // Tail queue
    logic [3:0][1:0] queue_slot;
    logic [3:0][5:0] queue_robot_order;
    logic [3:0][5:0] queue_obstacle_order;
    logic [3:0]      queue_coplanar;
    logic [3:0][1:0] queue_axis;
    logic [1:0]      queue_read;
    logic [1:0]      queue_write;
    logic [2:0]      queue_count;
    logic            queue_valid;
    logic            queue_push;
    logic            queue_pop;

    // Operand sources of the lanes

    assign cross_vectors[0] = obstacle_edge_first;
    assign cross_vectors[1] = robot_edge_first;
    assign cross_vectors[2] = tail_vectors[0];
    assign cross_vectors[3] = tail_vectors[1];

    assign difference_vectors[0] = obstacle_edge_second;
    assign difference_vectors[1] = robot_edge_second;
    assign difference_vectors[2] = robot_to_obstacle[0][0];
    assign difference_vectors[3] = robot_to_obstacle[0][1];
    assign difference_vectors[4] = robot_to_obstacle[0][2];
    assign difference_vectors[5] = obstacle_to_robot[0][0];
    assign difference_vectors[6] = obstacle_to_robot[0][1];
    assign difference_vectors[7] = obstacle_to_robot[0][2];
    assign difference_vectors[8] = tail_vectors[1];
    assign difference_vectors[9] = tail_vectors[2];
    assign difference_vectors[10] = tail_vectors[3];
    assign difference_vectors[11] = tail_vectors[4];
    assign difference_vectors[12] = robot_to_obstacle[1][0];
    assign difference_vectors[13] = robot_to_obstacle[1][1];
    assign difference_vectors[14] = robot_to_obstacle[1][2];
    assign difference_vectors[15] = obstacle_to_robot[1][0];
    assign difference_vectors[16] = obstacle_to_robot[1][1];
    assign difference_vectors[17] = obstacle_to_robot[1][2];

    assign normal_vectors[0] = {normals[0][2], normals[0][1], normals[0][0]};
    assign normal_vectors[1] = {normals[0][5], normals[0][4], normals[0][3]};
    assign normal_vectors[2] = {cross_products[2], cross_products[1], cross_products[0]};
    assign normal_vectors[3] = {cross_products[5], cross_products[4], cross_products[3]};
    assign normal_vectors[4] = {normals[1][2], normals[1][1], normals[1][0]};
    assign normal_vectors[5] = {normals[1][5], normals[1][4], normals[1][3]};

    // Dispatch

    logic [MULTS-1:0]       lane_free;
    logic [MULTS-1:0]       lane_assign;
    logic [MULTS-1:0][1:0]  lane_stream;
    logic [MULTS-1:0][3:0]  lane_job;
    logic [MULTS-1:0]       lane_bank;
    logic [MULTS-1:0]       lane_epoch;

    logic [MULTS-1:0]       announce_valid;
    logic [MULTS-1:0][2:0]  announce_destination;
    logic [MULTS-1:0][4:0]  announce_index;
    logic [MULTS-1:0]       announce_epoch;
    logic [MULTS-1:0]       result_valid;
    logic [MULTS-1:0][2:0]  result_destination;
    logic [MULTS-1:0][4:0]  result_index;
    logic [MULTS-1:0]       result_epoch;
    logic [MULTS-1:0][53:0] result;

    logic [COUNT_WIDTH-1:0] free_count;
    logic [COUNT_WIDTH-1:0] normal_end;
    logic [COUNT_WIDTH-1:0] normal_count;
    logic [COUNT_WIDTH-1:0] sign_end;
    logic [COUNT_WIDTH-1:0] sign_count;
    logic [COUNT_WIDTH-1:0] tail_end;
    logic [COUNT_WIDTH-1:0] tail_count;
    logic [COUNT_WIDTH-1:0] take_tail;
    logic [COUNT_WIDTH-1:0] take_sign;
    logic [COUNT_WIDTH-1:0] take_normal;

    // Count ready jobs at the head of each stream
    always_comb begin
        logic edges_ok;

        edges_ok = edge_valid && (edge_slot == normal_slot) && edge_done;
        if (!normal_active || !edges_ok) begin
            normal_end = COUNT_WIDTH'(0);
        end else if (crossed_valid) begin
            normal_end = COUNT_WIDTH'(5);
        end else begin
            normal_end = COUNT_WIDTH'(6);
        end
        normal_count = (normal_end > normal_next) ? normal_end - normal_next : COUNT_WIDTH'(0);

        if (!sign_active || !(&normal_ready[sign_bank][2:0])) begin
            sign_end = COUNT_WIDTH'(0);
        end else if (!(&normal_ready[sign_bank][5:3])) begin
            sign_end = COUNT_WIDTH'(3);
        end else begin
            sign_end = COUNT_WIDTH'(6);
        end
        sign_count = (sign_end > sign_next) ? sign_end - sign_next : COUNT_WIDTH'(0);

        if (!tail_active || !tail_loaded) begin
            tail_end = COUNT_WIDTH'(0);
        end else if (tail_coplanar) begin
            tail_end = COUNT_WIDTH'(3);
        end else if (!(&cross_ready[2:0])) begin
            tail_end = COUNT_WIDTH'(6);
        end else if (!(&cross_ready[5:3])) begin
            tail_end = COUNT_WIDTH'(7);
        end else begin
            tail_end = COUNT_WIDTH'(8);
        end
        tail_count = (tail_end > tail_next) ? tail_end - tail_next : COUNT_WIDTH'(0);
    end

    // Share the free lanes, oldest slot first
    always_comb begin
        logic [COUNT_WIDTH-1:0] remaining;

        free_count = '0;
        for (int lane = 0; lane < MULTS; lane++) begin
            free_count = free_count + COUNT_WIDTH'(lane_free[lane]);
        end
        take_tail = (tail_count < free_count) ? tail_count : free_count;
        remaining = free_count - take_tail;
        take_normal = (normal_count < remaining) ? normal_count : remaining;
        remaining = remaining - take_normal;
        take_sign = (sign_count < remaining) ? sign_count : remaining;
    end

    // Assign jobs to free lanes in rank order
    always_comb begin
        logic [COUNT_WIDTH:0] rank;
        logic [COUNT_WIDTH:0] tail_limit;
        logic [COUNT_WIDTH:0] normal_limit;
        logic [COUNT_WIDTH:0] sign_limit;

        // One bit wider, since three ready runs can add up past 15
        tail_limit = {1'b0, tail_count};
        normal_limit = tail_limit + {1'b0, normal_count};
        sign_limit = normal_limit + {1'b0, sign_count};
        rank = '0;
        for (int lane = 0; lane < MULTS; lane++) begin
            lane_assign[lane] = lane_free[lane] && (rank < sign_limit);
            if (rank < tail_limit) begin
                lane_stream[lane] = STREAM_TAIL;
                lane_job[lane] = tail_next + rank[COUNT_WIDTH-1:0];
                lane_bank[lane] = 1'b0;
                lane_epoch[lane] = tail_epoch;
            end else if (rank < normal_limit) begin
                lane_stream[lane] = STREAM_NORMAL;
                lane_job[lane] = normal_next + rank[COUNT_WIDTH-1:0] - tail_limit[COUNT_WIDTH-1:0];
                lane_bank[lane] = normal_bank;
                lane_epoch[lane] = normal_bank;
            end else begin
                lane_stream[lane] = STREAM_SIGN;
                lane_job[lane] = sign_next + rank[COUNT_WIDTH-1:0] - normal_limit[COUNT_WIDTH-1:0];
                lane_bank[lane] = sign_bank;
                lane_epoch[lane] = sign_epoch;
            end
            rank = rank + (COUNT_WIDTH + 1)'(lane_free[lane]);
        end
    end

    // Build the lanes
    for (genvar lane = 0; lane < MULTS; lane++) begin : g_lane
        np_lane u_lane (
            .clk                 (clk),
            .rst                 (rst),
            .assign_valid        (lane_assign[lane]),
            .assign_stream       (lane_stream[lane]),
            .assign_job          (lane_job[lane]),
            .assign_bank         (lane_bank[lane]),
            .assign_epoch        (lane_epoch[lane]),
            .assign_coplanar     (tail_coplanar),
            .assign_axis         (tail_axis),
            .assign_round        (tail_round),
            .cross_vectors       (cross_vectors),
            .difference_vectors  (difference_vectors),
            .normal_vectors      (normal_vectors),
            .free                (lane_free[lane]),
            .announce_valid      (announce_valid[lane]),
            .announce_destination(announce_destination[lane]),
            .announce_index      (announce_index[lane]),
            .announce_epoch      (announce_epoch[lane]),
            .result_valid        (result_valid[lane]),
            .result_destination  (result_destination[lane]),
            .result_index        (result_index[lane]),
            .result_epoch        (result_epoch[lane]),
            .result              (result[lane])
        );
    end

    // Stream control

    logic normal_done_now;
    logic normal_free;
    logic normal_start;
    logic head_skip;
    logic sign_done_now;
    logic sign_free;
    logic sign_bank_free;
    logic sign_start;
    logic tail_done_now;
    logic tail_round_done;
    logic tail_free;
    logic tail_bank_free;
    logic tail_start;
    logic queue_skip;

    logic [1:0] sign_decide;
    logic       sign_decide_bank;
    logic       sign_deciding;
    logic [1:0] tail_decide;
    logic       tail_decide_bank;
    logic       tail_deciding;

    assign normal_done_now = normal_active && (normal_next + take_normal == COUNT_WIDTH'(6));
    assign normal_free = !normal_active || normal_done_now;
    assign head_skip = head_valid && head_canceled;
    assign normal_start = normal_free && head_valid && !head_canceled;
    assign head_pop = head_skip || normal_start;

    assign sign_done_now = sign_active && (sign_next + take_sign == COUNT_WIDTH'(6));
    assign sign_free = !sign_active || sign_done_now;
    assign sign_bank_free = !sign_finish_valid[!sign_epoch]
        || (sign_deciding && (sign_decide_bank == !sign_epoch));
    assign sign_start = sign_free && crossed_valid && sign_bank_free;

    assign tail_round_done = tail_active && tail_coplanar
        && (tail_next + take_tail == COUNT_WIDTH'(3));
    assign tail_done_now = tail_active
        && (tail_coplanar ? (tail_round_done && (tail_round == 3'd5))
                          : (tail_next + take_tail == COUNT_WIDTH'(8)));
    assign tail_free = !tail_active || tail_done_now;
    assign tail_bank_free = !tail_finish_valid[!tail_epoch]
        || (tail_deciding && (tail_decide_bank == !tail_epoch));
    assign queue_skip = queue_valid && slot_canceled[queue_slot[queue_read]];
    assign tail_start = tail_free && queue_valid && !queue_skip && tail_bank_free
        && (!queue_coplanar[queue_read] || (!tail_active && !(|tail_finish_valid)));
    assign queue_pop = queue_skip || tail_start;

    // Advance the normal stream
    always_ff @(posedge clk) begin
        if (rst) begin
            normal_active <= 1'b0;
            normal_slot <= 2'd0;
            normal_next <= '0;
            normal_bank <= 1'b0;
        end else if (normal_start) begin
            normal_active <= 1'b1;
            normal_slot <= head_slot;
            normal_next <= '0;
            normal_bank <= !normal_bank;
        end else if (normal_done_now) begin
            normal_active <= 1'b0;
            normal_next <= '0;
        end else begin
            normal_next <= normal_next + take_normal;
        end
    end

    // Pass the slot on to the distance stream
    always_ff @(posedge clk) begin
        if (rst) begin
            crossed_valid <= 1'b0;
            crossed_slot <= 2'd0;
            crossed_bank <= 1'b0;
        end else if (normal_done_now) begin
            crossed_valid <= 1'b1;
            crossed_slot <= normal_slot;
            crossed_bank <= normal_bank;
        end else if (sign_start) begin
            crossed_valid <= 1'b0;
        end
    end

    // Advance the distance stream
    always_ff @(posedge clk) begin
        if (rst) begin
            sign_active <= 1'b0;
            sign_slot <= 2'd0;
            sign_next <= '0;
            sign_bank <= 1'b0;
            sign_epoch <= 1'b0;
        end else if (sign_start) begin
            sign_active <= 1'b1;
            sign_slot <= crossed_slot;
            sign_next <= '0;
            sign_bank <= crossed_bank;
            sign_epoch <= !sign_epoch;
        end else if (sign_done_now) begin
            sign_active <= 1'b0;
            sign_next <= '0;
        end else begin
            sign_next <= sign_next + take_sign;
        end
    end

    // Advance the tail stream
    always_ff @(posedge clk) begin
        if (rst) begin
            tail_active <= 1'b0;
            tail_slot <= 2'd0;
            tail_coplanar <= 1'b0;
            tail_robot_order <= '0;
            tail_obstacle_order <= '0;
            tail_axis <= 2'd0;
            tail_next <= '0;
            tail_round <= 3'd0;
            tail_epoch <= 1'b0;
        end else if (tail_start) begin
            tail_active <= 1'b1;
            tail_slot <= queue_slot[queue_read];
            tail_coplanar <= queue_coplanar[queue_read];
            tail_robot_order <= queue_robot_order[queue_read];
            tail_obstacle_order <= queue_obstacle_order[queue_read];
            tail_axis <= queue_axis[queue_read];
            tail_next <= '0;
            tail_round <= 3'd0;
            tail_epoch <= !tail_epoch;
        end else if (tail_done_now) begin
            tail_active <= 1'b0;
            tail_next <= '0;
        end else if (tail_round_done) begin
            tail_round <= tail_round + 3'd1;
            tail_next <= '0;
        end else begin
            tail_next <= tail_next + take_tail;
        end
    end

    // Hold finishing slots until their flags are complete
    always_ff @(posedge clk) begin
        if (rst) begin
            sign_finish_valid <= '0;
            sign_finish_slot <= '0;
            tail_finish_valid <= '0;
            tail_finish_slot <= '0;
            tail_finish_coplanar <= '0;
            capture_wait <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            if (sign_deciding) begin
                sign_finish_valid[sign_decide_bank] <= 1'b0;
            end
            if (sign_done_now) begin
                sign_finish_valid[sign_epoch] <= 1'b1;
                sign_finish_slot[sign_epoch] <= sign_slot;
            end
            capture_wait <= sign_done_now;
            capture_valid <= capture_wait;
            if (tail_deciding) begin
                tail_finish_valid[tail_decide_bank] <= 1'b0;
            end
            if (tail_done_now) begin
                tail_finish_valid[tail_epoch] <= 1'b1;
                tail_finish_slot[tail_epoch] <= tail_slot;
                tail_finish_coplanar[tail_epoch] <= tail_coplanar;
            end
        end
    end

    // Classify the normals two cycles after the last distance job is issued,
    // when its last normal component has been written
    always_ff @(posedge clk) begin
        capture_wait_bank <= sign_bank;
        capture_wait_epoch <= sign_epoch;
        capture_bank <= capture_wait_bank;
        capture_epoch <= capture_wait_epoch;
    end

    logic [2:0][33:0] robot_normal;
    logic             robot_normal_clock;
    logic             robot_normal_valid;
    logic             robot_normal_epoch;
    logic [1:0]       drop_axis;
    logic             axis_valid;
    logic             axis_epoch;

    // Copy the robot normal out of its bank, then compare its magnitudes
    dn_clock_gate u_robot_normal_gate (
        .clk      (clk),
        .enable   (capture_valid),
        .scan_en  (scan_en),
        .gated_clk(robot_normal_clock)
    );

    always_ff @(posedge robot_normal_clock) begin
        robot_normal <= normals[capture_bank][5:3];
    end

    np_axis u_axis (
        .clk     (clk),
        .normal_x(robot_normal[0]),
        .normal_y(robot_normal[1]),
        .normal_z(robot_normal[2]),
        .axis    (drop_axis)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            robot_normal_valid <= 1'b0;
            axis_valid <= 1'b0;
        end else begin
            robot_normal_valid <= capture_valid;
            axis_valid <= robot_normal_valid;
        end
        robot_normal_epoch <= capture_epoch;
        axis_epoch <= robot_normal_epoch;
    end

    always_ff @(posedge clk) begin
        if (axis_valid) begin
            sign_finish_axis[axis_epoch] <= drop_axis;
        end
        if (capture_valid) begin
            sign_finish_degenerate[capture_epoch] <=
                !(|{normals[capture_bank][2], normals[capture_bank][1], normals[capture_bank][0]})
                || !(|{normals[capture_bank][5], normals[capture_bank][4], normals[capture_bank][3]});
        end
    end

    // Loader

    logic            load_second;
    logic [2:0][4:0] load_second_index;
    logic [2:0][4:0] load_first_index;
    logic [2:0][4:0] load_next_index;
    logic            load_request;
    logic            load_tail;
    logic            load_edges;
    logic [1:0]      load_slot;

    // Load pipeline: second read, first data, write
    logic       stage1_valid;
    logic       stage1_tail;
    logic       stage1_edges;
    logic       stage1_bank;
    logic [1:0] stage1_slot;
    logic       stage2_valid;
    logic       stage2_tail;
    logic       stage2_edges;
    logic       stage2_bank;
    logic       stage3_valid;
    logic       stage3_tail;
    logic       stage3_edges;
    logic       stage3_bank;

    logic [2:0][47:0] previous_data;

    function automatic logic [4:0] entry(input logic [1:0] slot, input logic [2:0] vertex);
        return 5'(6 * slot) + 5'(vertex);
    endfunction

    function automatic logic [1:0] following(input logic [1:0] vertex);
        return (vertex == 2'd2) ? 2'd0 : vertex + 2'd1;
    endfunction

    // Choose the next load, oldest slot first
    always_comb begin
        logic            idle_start;
        logic [1:0]      source_slot;
        logic            source_coplanar;
        logic [2:0][1:0] source_robot_order;
        logic [2:0][1:0] source_obstacle_order;
        logic [2:0]      source_round;
        logic            tail_request;
        logic            edge_request;
        logic [1:0]      round_vertex;

        // A tail starting from idle loads in its start cycle, from the queue head
        idle_start = tail_start && !tail_active;
        source_slot = idle_start ? queue_slot[queue_read] : tail_slot;
        source_coplanar = idle_start ? queue_coplanar[queue_read] : tail_coplanar;
        source_robot_order = idle_start ? queue_robot_order[queue_read] : tail_robot_order;
        source_obstacle_order = idle_start ? queue_obstacle_order[queue_read] : tail_obstacle_order;
        source_round = idle_start ? 3'd0 : tail_round;

        // The distance bank must be clear of the previous user's reads
        tail_request = (tail_active && !tail_loaded && !tail_load_pending) || idle_start;
        edge_request = normal_active && !edge_valid
            && !(sign_active && (sign_bank == normal_bank));

        load_request = !stage1_valid && (tail_request || edge_request);
        load_tail = tail_request;
        load_edges = !tail_request;
        load_slot = tail_request ? source_slot : normal_slot;
        round_vertex = (source_round < 3'd3) ? source_round[1:0] : 2'(source_round - 3'd3);

        // Robot vertices first, then obstacle vertices, unless reordered
        for (int port = 0; port < 3; port++) begin
            load_first_index[port] = entry(load_slot, 3'(port));
            load_next_index[port] = entry(load_slot, 3'(port + 3));
        end
        if (tail_request && !source_coplanar) begin
            for (int port = 0; port < 3; port++) begin
                load_first_index[port] = entry(load_slot, {1'b0, source_robot_order[port]});
                load_next_index[port] = entry(load_slot, 3'd3 + 3'(source_obstacle_order[port]));
            end
        end else if (tail_request && source_round < 3'd3) begin
            load_first_index[0] = entry(load_slot, {1'b0, round_vertex});
            load_first_index[1] = entry(load_slot, {1'b0, following(round_vertex)});
            load_first_index[2] = entry(load_slot, {1'b0, following(round_vertex)});
        end else if (tail_request) begin
            for (int port = 0; port < 3; port++) begin
                load_next_index[port] = entry(load_slot, 3'(port));
            end
            load_first_index[0] = entry(load_slot, 3'd3 + 3'(round_vertex));
            load_first_index[1] = entry(load_slot, 3'd3 + 3'(following(round_vertex)));
            load_first_index[2] = entry(load_slot, 3'd3 + 3'(following(round_vertex)));
        end
    end

    assign load_second = stage1_valid;
    assign read_index = load_second ? load_second_index : load_first_index;

    always_ff @(posedge clk) begin
        if (load_request) begin
            load_second_index <= load_next_index;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else begin
            stage1_valid <= load_request;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage1_tail <= load_tail;
        stage1_edges <= load_edges;
        stage1_bank <= normal_bank;
        stage1_slot <= load_slot;
        stage2_tail <= stage1_tail;
        stage2_edges <= stage1_edges;
        stage2_bank <= stage1_bank;
        stage3_tail <= stage2_tail;
        stage3_edges <= stage2_edges;
        stage3_bank <= stage2_bank;
    end

    // Gate the vector registers on their loads
    logic previous_clock;
    logic edge_clock;
    logic tail_clock;
    logic [1:0] distance_clock;

    dn_clock_gate u_previous_gate (
        .clk      (clk),
        .enable   (stage2_valid),
        .scan_en  (scan_en),
        .gated_clk(previous_clock)
    );

    dn_clock_gate u_edge_gate (
        .clk      (clk),
        .enable   (stage3_valid && stage3_edges),
        .scan_en  (scan_en),
        .gated_clk(edge_clock)
    );

    dn_clock_gate u_tail_gate (
        .clk      (clk),
        .enable   (stage3_valid && stage3_tail),
        .scan_en  (scan_en),
        .gated_clk(tail_clock)
    );

    for (genvar bank = 0; bank < 2; bank++) begin : g_distance_gate
        dn_clock_gate u_gate (
            .clk      (clk),
            .enable   (stage3_valid && stage3_edges && (stage3_bank == 1'(bank))),
            .scan_en  (scan_en),
            .gated_clk(distance_clock[bank])
        );
    end

    // Keep the first read beside the second
    always_ff @(posedge previous_clock) begin
        previous_data <= read_data;
    end

    // Form the vertex differences
    function automatic logic [50:0] difference(input logic [47:0] minuend,
                                               input logic [47:0] subtrahend);
        logic [50:0] value;
        for (int axis = 0; axis < 3; axis++) begin
            value[17*axis+:17] = {minuend[16*axis+15], minuend[16*axis+:16]}
                - {subtrahend[16*axis+15], subtrahend[16*axis+:16]};
        end
        return value;
    endfunction

    logic [50:0]      first1_first0;
    logic [50:0]      first2_first0;
    logic [50:0]      second0_second2;
    logic [50:0]      second1_second2;
    logic [2:0][50:0] first_second2;
    logic [2:0][50:0] second_first0;

    assign first1_first0 = difference(previous_data[1], previous_data[0]);
    assign first2_first0 = difference(previous_data[2], previous_data[0]);
    assign second0_second2 = difference(read_data[0], read_data[2]);
    assign second1_second2 = difference(read_data[1], read_data[2]);

    for (genvar vertex = 0; vertex < 3; vertex++) begin : g_difference
        assign first_second2[vertex] = difference(previous_data[vertex], read_data[2]);
        assign second_first0[vertex] = difference(read_data[vertex], previous_data[0]);
    end

    // Write the loaded vectors. The obstacle distances use B_j - A0 in place of
    // B_j - A2, and the orientation vectors all start at P1 (o1 as
    // (Q2 - P1).((Q1 - P1) x (P2 - P1))). Both give exactly the same integers,
    // because the dropped terms are differences that lie in the plane of the
    // normal they are dotted with.
    always_ff @(posedge edge_clock) begin
        obstacle_edge_first <= second0_second2;
        obstacle_edge_second <= second1_second2;
        robot_edge_first <= first1_first0;
        robot_edge_second <= first2_first0;
    end

    for (genvar bank = 0; bank < 2; bank++) begin : g_distance
        logic [2:0][50:0] robot_bank;
        logic [2:0][50:0] obstacle_bank;

        always_ff @(posedge distance_clock[bank]) begin
            robot_bank <= first_second2;
            obstacle_bank <= second_first0;
        end

        assign robot_to_obstacle[bank] = robot_bank;
        assign obstacle_to_robot[bank] = obstacle_bank;
    end

    always_ff @(posedge tail_clock) begin
        tail_vectors[0] <= first1_first0;
        tail_vectors[1] <= second_first0[0];
        tail_vectors[2] <= first2_first0;
        tail_vectors[3] <= second_first0[1];
        tail_vectors[4] <= second_first0[2];
    end

    // Track the owners of the loaded vectors
    always_ff @(posedge clk) begin
        if (rst) begin
            edge_valid <= 1'b0;
            edge_slot <= 2'd0;
            edge_done <= 1'b0;
            tail_loaded <= 1'b0;
            tail_load_pending <= 1'b0;
        end else begin
            // Mark vectors two cycles before they are written
            if (stage1_valid && stage1_edges && edge_valid && (edge_slot == stage1_slot)) begin
                edge_done <= 1'b1;
            end
            if (stage1_valid && stage1_tail) begin
                tail_loaded <= 1'b1;
                tail_load_pending <= 1'b0;
            end

            // Free vectors after their last job is issued
            if (normal_done_now) begin
                edge_valid <= 1'b0;
            end
            if (tail_round_done || tail_start) begin
                tail_loaded <= 1'b0;
            end

            // Claim vectors for a new load
            if (load_request && load_edges) begin
                edge_valid <= 1'b1;
                edge_slot <= load_slot;
                edge_done <= 1'b0;
            end
            if (load_request && load_tail) begin
                tail_load_pending <= 1'b1;
            end
        end
    end

    // Lane results

    // Mark normals and cross products two cycles before they are written
    always_ff @(posedge clk) begin
        if (rst) begin
            normal_ready <= '0;
            cross_ready <= '0;
        end else begin
            if (sign_done_now) begin
                normal_ready[sign_bank] <= '0;
            end
            if (tail_start) begin
                cross_ready <= '0;
            end
            for (int lane = 0; lane < MULTS; lane++) begin
                if (announce_valid[lane] && announce_destination[lane] == TO_NORMAL) begin
                    normal_ready[announce_epoch[lane]][announce_index[lane][2:0]] <= 1'b1;
                end
                if (announce_valid[lane] && announce_destination[lane] == TO_CROSS) begin
                    cross_ready[announce_index[lane][2:0]] <= 1'b1;
                end
            end
        end
    end

    // Store normals and cross products, each register on its own gated clock
    for (genvar target = 0; target < 18; target++) begin : g_product
        localparam logic [2:0] DESTINATION = (target < 12) ? TO_NORMAL : TO_CROSS;
        localparam logic [2:0] INDEX = 3'((target < 12) ? target % 6 : target - 12);
        localparam logic EPOCH = (target >= 6) && (target < 12);

        logic [MULTS-1:0] lane_writes;
        logic [33:0]      value;
        logic [33:0]      stored;
        logic             product_clock;

        always_comb begin
            value = '0;
            for (int lane = 0; lane < MULTS; lane++) begin
                lane_writes[lane] = result_valid[lane] && (result_destination[lane] == DESTINATION)
                    && (result_index[lane][2:0] == INDEX)
                    && ((DESTINATION == TO_CROSS) || (result_epoch[lane] == EPOCH));
                value = value | ({34{lane_writes[lane]}} & result[lane][33:0]);
            end
        end

        dn_clock_gate u_gate (
            .clk      (clk),
            .enable   (|lane_writes),
            .scan_en  (scan_en),
            .gated_clk(product_clock)
        );

        always_ff @(posedge product_clock) begin
            stored <= value;
        end

        if (target < 12) begin : g_normal
            assign normals[target/6][target%6] = stored;
        end else begin : g_cross
            assign cross_products[target-12] = stored;
        end
    end

    // Store signs
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < MULTS; lane++) begin
            if (result_valid[lane]) begin
                case (result_destination[lane])
                    TO_DISTANCE: begin
                        distance_positive[result_epoch[lane]][result_index[lane][2:0]] <=
                            !result[lane][53] && (|result[lane]);
                        distance_negative[result_epoch[lane]][result_index[lane][2:0]] <=
                            result[lane][53];
                    end
                    TO_ORIENTATION: begin
                        orientation_positive[result_epoch[lane]][result_index[lane][0]] <=
                            !result[lane][53] && (|result[lane]);
                    end
                    TO_COPLANAR: begin
                        coplanar_positive[result_index[lane]] <=
                            !result[lane][53] && (|result[lane]);
                        coplanar_negative[result_index[lane]] <= result[lane][53];
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            distance_ready <= '0;
            orientation_ready <= '0;
            coplanar_ready <= '0;
        end else begin
            if (sign_deciding) begin
                distance_ready[sign_decide_bank] <= '0;
            end
            if (tail_deciding && tail_finish_coplanar[tail_decide_bank]) begin
                coplanar_ready <= '0;
            end
            if (tail_deciding && !tail_finish_coplanar[tail_decide_bank]) begin
                orientation_ready[tail_decide_bank] <= '0;
            end
            for (int lane = 0; lane < MULTS; lane++) begin
                if (result_valid[lane] && result_destination[lane] == TO_DISTANCE) begin
                    distance_ready[result_epoch[lane]][result_index[lane][2:0]] <= 1'b1;
                end
                if (result_valid[lane] && result_destination[lane] == TO_ORIENTATION) begin
                    orientation_ready[result_epoch[lane]][result_index[lane][0]] <= 1'b1;
                end
                if (result_valid[lane] && result_destination[lane] == TO_COPLANAR) begin
                    coplanar_ready[result_index[lane]] <= 1'b1;
                end
            end
        end
    end

    // Sign decision

    logic            sign_reject;
    logic            sign_coplanar;
    logic            sign_full;
    logic [1:0]      sign_decided_slot;
    logic [2:0][1:0] decided_robot_order;
    logic [2:0][1:0] decided_obstacle_order;

    assign sign_decide[0] = sign_finish_valid[0] && (&distance_ready[0]);
    assign sign_decide[1] = sign_finish_valid[1] && (&distance_ready[1]);
    assign sign_decide_bank = !sign_decide[0];
    assign sign_deciding = |sign_decide;
    assign sign_decided_slot = sign_finish_slot[sign_decide_bank];

    always_comb begin
        logic [5:0] positive;
        logic [5:0] negative;
        positive = distance_positive[sign_decide_bank];
        negative = distance_negative[sign_decide_bank];
        sign_reject = (&positive[2:0]) || (&negative[2:0])
            || (&positive[5:3]) || (&negative[5:3]);
        sign_coplanar = !(|(positive[2:0] | negative[2:0]));
        sign_full = !sign_finish_degenerate[sign_decide_bank] && !sign_reject;
    end

    np_permute u_permute (
        .robot_positive   (distance_positive[sign_decide_bank][2:0]),
        .robot_negative   (distance_negative[sign_decide_bank][2:0]),
        .obstacle_positive(distance_positive[sign_decide_bank][5:3]),
        .obstacle_negative(distance_negative[sign_decide_bank][5:3]),
        .robot_order      (decided_robot_order),
        .obstacle_order   (decided_obstacle_order)
    );

    assign queue_push = sign_deciding && sign_full && !slot_canceled[sign_decided_slot];

    // Queue passed slots for the tail stream
    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue_slot[queue_write] <= sign_decided_slot;
            queue_robot_order[queue_write] <= decided_robot_order;
            queue_obstacle_order[queue_write] <= decided_obstacle_order;
            queue_coplanar[queue_write] <= sign_coplanar;
            queue_axis[queue_write] <= sign_finish_axis[sign_decide_bank];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_read <= 2'd0;
            queue_write <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (queue_push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
        end
    end

    assign queue_valid = (queue_count != 3'd0);

    // Tail decision

    logic tail_hit;
    logic coplanar_hit;

    np_coplanar u_coplanar (
        .robot_edge_positive   (coplanar_positive[8:0]),
        .robot_edge_negative   (coplanar_negative[8:0]),
        .obstacle_edge_positive(coplanar_positive[17:9]),
        .obstacle_edge_negative(coplanar_negative[17:9]),
        .hit                   (coplanar_hit)
    );

    assign tail_decide[0] = tail_finish_valid[0]
        && (tail_finish_coplanar[0] ? (&coplanar_ready) : (&orientation_ready[0]));
    assign tail_decide[1] = tail_finish_valid[1]
        && (tail_finish_coplanar[1] ? (&coplanar_ready) : (&orientation_ready[1]));
    assign tail_decide_bank = !tail_decide[0];
    assign tail_deciding = |tail_decide;
    assign tail_hit = tail_finish_coplanar[tail_decide_bank] ? coplanar_hit
        : !(|orientation_positive[tail_decide_bank]);

    // Finished slots

    always_comb begin
        finish_valid = '0;
        finish_hit = '0;
        finish_full = '0;
        if (head_skip) begin
            finish_valid[head_slot] = 1'b1;
        end
        if (sign_deciding && !queue_push) begin
            finish_valid[sign_decided_slot] = 1'b1;
        end
        if (queue_skip) begin
            finish_valid[queue_slot[queue_read]] = 1'b1;
        end
        if (tail_deciding) begin
            finish_valid[tail_finish_slot[tail_decide_bank]] = 1'b1;
            finish_hit[tail_finish_slot[tail_decide_bank]] = tail_hit;
            finish_full[tail_finish_slot[tail_decide_bank]] = 1'b1;
        end
    end

endmodule
