// Coplanar overlap decision

// Orientation signs come as flags: robot_edge[3*i+j] is orient(A_i, A_i+1, B_j)
// and obstacle_edge[3*i+j] is orient(B_i, B_i+1, A_j).
module np_coplanar (
    input  logic [8:0] robot_edge_positive,
    input  logic [8:0] robot_edge_negative,
    input  logic [8:0] obstacle_edge_positive,
    input  logic [8:0] obstacle_edge_negative,
    output logic       hit
);

    function automatic logic [3:0] next(input logic [3:0] position);
        return (position == 4'd2) ? 4'd0 : position + 4'd1;
    endfunction

    always_comb begin
        logic edge_hit;
        logic contain_hit;

        // Test every edge pair for a proper crossing. A vertex that lies on an edge
        // of the other triangle passes the containment test, so it needs no touch term.
        edge_hit = 1'b0;
        for (int i = 0; i < 3; i++) begin
            for (int j = 0; j < 3; j++) begin
                logic [3:0] row;
                logic [3:0] column;
                logic [3:0] a_b0;
                logic [3:0] a_b1;
                logic [3:0] b_a0;
                logic [3:0] b_a1;
                logic robot_straddles;
                logic obstacle_straddles;

                row = 4'(i);
                column = 4'(j);
                a_b0 = 4'd3 * row + column;
                a_b1 = 4'd3 * row + next(column);
                b_a0 = 4'd3 * column + row;
                b_a1 = 4'd3 * column + next(row);
                robot_straddles = (robot_edge_positive[a_b0] && robot_edge_negative[a_b1])
                    || (robot_edge_negative[a_b0] && robot_edge_positive[a_b1]);
                obstacle_straddles = (obstacle_edge_positive[b_a0] && obstacle_edge_negative[b_a1])
                    || (obstacle_edge_negative[b_a0] && obstacle_edge_positive[b_a1]);
                edge_hit = edge_hit || (robot_straddles && obstacle_straddles);
            end
        end

        // Test containment of every vertex
        contain_hit = 1'b0;
        for (int m = 0; m < 3; m++) begin
            logic obstacle_vertex_inside;
            logic robot_vertex_inside;

            obstacle_vertex_inside = !(robot_edge_negative[m] || robot_edge_negative[3+m]
                    || robot_edge_negative[6+m])
                || !(robot_edge_positive[m] || robot_edge_positive[3+m]
                    || robot_edge_positive[6+m]);
            robot_vertex_inside = !(obstacle_edge_negative[m] || obstacle_edge_negative[3+m]
                    || obstacle_edge_negative[6+m])
                || !(obstacle_edge_positive[m] || obstacle_edge_positive[3+m]
                    || obstacle_edge_positive[6+m]);
            contain_hit = contain_hit || obstacle_vertex_inside || robot_vertex_inside;
        end

        hit = edge_hit || contain_hit;
    end

endmodule
