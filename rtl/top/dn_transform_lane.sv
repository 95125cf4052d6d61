// Transform lane

module dn_transform_lane (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        fill_valid,
    output logic        fill_ready,
    input  logic [63:0] fill_data,
    input  logic        fetch_waiting,

    output logic        write_valid,
    output logic        write_vertex,
    output logic [9:0]  write_index,
    output logic [47:0] write_data,

    output logic [2:0]  stage_valid,
    output logic [2:0]  stage_vertex,
    output logic [29:0] stage_index,
    output logic        idle,
    output logic        accepted,
    output logic        reserved
);

    localparam logic [3:0] OP_POSE     = 4'h1;
    localparam logic [3:0] OP_VERTEX   = 4'h2;
    localparam logic [3:0] OP_TRIANGLE = 4'h3;

    logic        in_valid_q;
    logic        ready_seen_q;
    logic [63:0] in_data_q;
    logic        ready_q;

    logic [1:0]  pose_row_q;
    logic [63:0] pose [3];

    logic [3:0]  opcode;
    logic        is_row;
    logic        is_vertex;
    logic        is_triangle;
    logic        is_write;

    logic [2:0]  valid_q;
    logic [2:0]  vertex_q;
    logic [9:0]  index_q [3];
    logic [29:0] triangle_q [3];

    logic [15:0] world [3];

    // Capture the pins, and skip a word after a fetch read waited
    always_ff @(posedge clk) begin
        if (rst) begin
            in_valid_q   <= 1'b0;
            ready_seen_q <= 1'b0;
            ready_q      <= 1'b0;
        end else begin
            in_valid_q   <= fill_valid;
            ready_seen_q <= ready_q;
            ready_q      <= ~fetch_waiting;
        end
    end

    always_ff @(posedge clk) begin
        in_data_q <= fill_data;
    end

    assign fill_ready = ready_q;
    assign accepted   = in_valid_q & ready_seen_q;

    // Decode the opcode
    assign opcode      = in_data_q[63:60];
    assign is_row      = accepted & (pose_row_q != 2'd0);
    assign is_vertex   = accepted & (pose_row_q == 2'd0) & (opcode == OP_VERTEX);
    assign is_triangle = accepted & (pose_row_q == 2'd0) & (opcode == OP_TRIANGLE);
    assign is_write    = is_vertex | is_triangle;
    assign reserved    = accepted & (pose_row_q == 2'd0) & (opcode > OP_TRIANGLE);

    // Count the pose rows after a header
    always_ff @(posedge clk) begin
        if (rst) begin
            pose_row_q <= 2'd0;
        end else if (is_row) begin
            pose_row_q <= (pose_row_q == 2'd3) ? 2'd0 : pose_row_q + 2'd1;
        end else if (accepted & (opcode == OP_POSE)) begin
            pose_row_q <= 2'd1;
        end
    end

    // Load the pose, identity after reset
    for (genvar k = 0; k < 3; k++) begin : g_pose
        logic        pose_clk;
        logic [63:0] row_q;

        dn_clock_gate u_gate (
            .clk      (clk),
            .enable   (rst | (is_row & (pose_row_q == 2'(k + 1)))),
            .scan_en  (scan_en),
            .gated_clk(pose_clk)
        );

        always_ff @(posedge pose_clk) begin
            if (rst) begin
                row_q <= 64'h4000 << (16 * k);
            end else begin
                row_q <= in_data_q;
            end
        end

        assign pose[k] = row_q;
    end

    // Transform the three rows
    for (genvar k = 0; k < 3; k++) begin : g_row
        dn_transform_row u_row (
            .clk        (clk),
            .vertex     (in_data_q[47:0]),
            .rotation   (pose[k][47:0]),
            .translation(pose[k][63:48]),
            .world      (world[k])
        );
    end

    // Carry the write beside the row pipeline
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_q <= 3'd0;
        end else begin
            valid_q <= {valid_q[1:0], is_write};
        end
    end

    always_ff @(posedge clk) begin
        vertex_q      <= {vertex_q[1:0], is_vertex};
        index_q[0]    <= is_vertex ? in_data_q[57:48] : in_data_q[49:40];
        index_q[1]    <= index_q[0];
        index_q[2]    <= index_q[1];
        triangle_q[0] <= in_data_q[29:0];
        triangle_q[1] <= triangle_q[0];
        triangle_q[2] <= triangle_q[1];
    end

    assign write_valid  = valid_q[2];
    assign write_vertex = vertex_q[2];
    assign write_index  = index_q[2];
    assign write_data   = vertex_q[2] ? {world[2], world[1], world[0]} : {18'd0, triangle_q[2]};

    // Show the writes in flight to the fetch
    assign stage_valid  = valid_q;
    assign stage_vertex = vertex_q;
    assign stage_index  = {index_q[2], index_q[1], index_q[0]};

    assign idle = ~accepted & ~(|valid_q);

endmodule
