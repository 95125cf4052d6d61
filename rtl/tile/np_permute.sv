// Guigue-Devillers vertex permutation

// The branches follow the published tri_tri_overlap_test_3d: the robot
// triangle is rotated on the signs of its distances, then both triangles are
// reordered on the signs of the permuted obstacle distances. The result names
// the vertices that take the roles p1, q1, r1 and p2, q2, r2 in the final
// orientation test.
module np_permute (
    input  logic [2:0]      robot_positive,
    input  logic [2:0]      robot_negative,
    input  logic [2:0]      obstacle_positive,
    input  logic [2:0]      obstacle_negative,
    output logic [2:0][1:0] robot_order,
    output logic [2:0][1:0] obstacle_order
);

    localparam logic [5:0] KEEP = {2'd2, 2'd1, 2'd0};
    localparam logic [5:0] ROTATE_LEFT = {2'd1, 2'd0, 2'd2};
    localparam logic [5:0] ROTATE_RIGHT = {2'd0, 2'd2, 2'd1};
    localparam logic [5:0] SWAP_LAST = {2'd1, 2'd2, 2'd0};

    logic [5:0] first_robot;
    logic [5:0] first_obstacle;
    logic [5:0] second_robot;
    logic [5:0] second_obstacle;
    logic [2:0] permuted_positive;
    logic [2:0] permuted_negative;

    // Rotate the robot triangle on its distances
    always_comb begin
        logic dp1_positive;
        logic dq1_positive;
        logic dr1_positive;
        logic dp1_negative;
        logic dq1_negative;
        logic dr1_negative;

        dp1_positive = robot_positive[0];
        dq1_positive = robot_positive[1];
        dr1_positive = robot_positive[2];
        dp1_negative = robot_negative[0];
        dq1_negative = robot_negative[1];
        dr1_negative = robot_negative[2];

        if (dp1_positive) begin
            if (dq1_positive) begin
                first_robot = ROTATE_LEFT;
                first_obstacle = SWAP_LAST;
            end else if (dr1_positive) begin
                first_robot = ROTATE_RIGHT;
                first_obstacle = SWAP_LAST;
            end else begin
                first_robot = KEEP;
                first_obstacle = KEEP;
            end
        end else if (dp1_negative) begin
            if (dq1_negative) begin
                first_robot = ROTATE_LEFT;
                first_obstacle = KEEP;
            end else if (dr1_negative) begin
                first_robot = ROTATE_RIGHT;
                first_obstacle = KEEP;
            end else begin
                first_robot = KEEP;
                first_obstacle = SWAP_LAST;
            end
        end else if (dq1_negative) begin
            if (!dr1_negative) begin
                first_robot = ROTATE_RIGHT;
                first_obstacle = SWAP_LAST;
            end else begin
                first_robot = KEEP;
                first_obstacle = KEEP;
            end
        end else if (dq1_positive) begin
            if (dr1_positive) begin
                first_robot = KEEP;
                first_obstacle = SWAP_LAST;
            end else begin
                first_robot = ROTATE_RIGHT;
                first_obstacle = KEEP;
            end
        end else if (dr1_positive) begin
            first_robot = ROTATE_LEFT;
            first_obstacle = KEEP;
        end else begin
            first_robot = ROTATE_LEFT;
            first_obstacle = SWAP_LAST;
        end
    end

    // Carry the obstacle distances through the first reordering
    always_comb begin
        for (int position = 0; position < 3; position++) begin
            permuted_positive[position] = obstacle_positive[first_obstacle[2*position+:2]];
            permuted_negative[position] = obstacle_negative[first_obstacle[2*position+:2]];
        end
    end

    // Reorder both triangles on the obstacle distances
    always_comb begin
        logic dp2_positive;
        logic dq2_positive;
        logic dr2_positive;
        logic dp2_negative;
        logic dq2_negative;
        logic dr2_negative;

        dp2_positive = permuted_positive[0];
        dq2_positive = permuted_positive[1];
        dr2_positive = permuted_positive[2];
        dp2_negative = permuted_negative[0];
        dq2_negative = permuted_negative[1];
        dr2_negative = permuted_negative[2];

        if (dp2_positive) begin
            if (dq2_positive) begin
                second_robot = SWAP_LAST;
                second_obstacle = ROTATE_LEFT;
            end else if (dr2_positive) begin
                second_robot = SWAP_LAST;
                second_obstacle = ROTATE_RIGHT;
            end else begin
                second_robot = KEEP;
                second_obstacle = KEEP;
            end
        end else if (dp2_negative) begin
            if (dq2_negative) begin
                second_robot = KEEP;
                second_obstacle = ROTATE_LEFT;
            end else if (dr2_negative) begin
                second_robot = KEEP;
                second_obstacle = ROTATE_RIGHT;
            end else begin
                second_robot = SWAP_LAST;
                second_obstacle = KEEP;
            end
        end else if (dq2_negative) begin
            if (!dr2_negative) begin
                second_robot = SWAP_LAST;
                second_obstacle = ROTATE_RIGHT;
            end else begin
                second_robot = KEEP;
                second_obstacle = KEEP;
            end
        end else if (dq2_positive) begin
            if (dr2_positive) begin
                second_robot = SWAP_LAST;
                second_obstacle = KEEP;
            end else begin
                second_robot = KEEP;
                second_obstacle = ROTATE_RIGHT;
            end
        end else if (dr2_positive) begin
            second_robot = KEEP;
            second_obstacle = ROTATE_LEFT;
        end else begin
            second_robot = SWAP_LAST;
            second_obstacle = ROTATE_LEFT;
        end
    end

    // Compose the two reorderings
    always_comb begin
        for (int position = 0; position < 3; position++) begin
            robot_order[position] = first_robot[2*second_robot[2*position+:2]+:2];
            obstacle_order[position] = first_obstacle[2*second_obstacle[2*position+:2]+:2];
        end
    end

endmodule
