// Coplanar overlap decision

// Orientation signs come as flags: robot_edge[3*i+j] is orient(A_i, A_i+1, B_j)
// and obstacle_edge[3*i+j] is orient(B_i, B_i+1, A_j). Bounding-box tests use
// the signs of B_j - A_i on both projected axes (pair_*[3*i+j]).
module np_coplanar (
    input  logic [8:0] robot_edge_positive,
    input  logic [8:0] robot_edge_negative,
    input  logic [8:0] obstacle_edge_positive,
    input  logic [8:0] obstacle_edge_negative,
    input  logic [8:0] pair_u_positive,
    input  logic [8:0] pair_u_negative,
    input  logic [8:0] pair_v_positive,
    input  logic [8:0] pair_v_negative,
    output logic       hit
);

    function automatic logic [3:0] next(input logic [3:0] position);
        return (position == 4'd2) ? 4'd0 : position + 4'd1;
    endfunction

    // Test whether B_m lies in the box of edge A_i A_i+1
    function automatic logic obstacle_vertex_in_box(input logic [3:0] edge_start, input logic [3:0] vertex,
                                                    input logic [8:0] u_positive,
                                                    input logic [8:0] u_negative,
                                                    input logic [8:0] v_positive,
                                                    input logic [8:0] v_negative);
        logic [3:0] first;
        logic [3:0] second;
        first = 4'd3 * edge_start + vertex;
        second = 4'd3 * next(edge_start) + vertex;
        return !(u_positive[first] && u_positive[second])
            && !(u_negative[first] && u_negative[second])
            && !(v_positive[first] && v_positive[second])
            && !(v_negative[first] && v_negative[second]);
    endfunction

    // Test whether A_m lies in the box of edge B_j B_j+1
    function automatic logic robot_vertex_in_box(input logic [3:0] edge_start, input logic [3:0] vertex,
                                                 input logic [8:0] u_positive,
                                                 input logic [8:0] u_negative,
                                                 input logic [8:0] v_positive,
                                                 input logic [8:0] v_negative);
        logic [3:0] first;
        logic [3:0] second;
        first = 4'd3 * vertex + edge_start;
        second = 4'd3 * vertex + next(edge_start);
        return !(u_positive[first] && u_positive[second])
            && !(u_negative[first] && u_negative[second])
            && !(v_positive[first] && v_positive[second])
            && !(v_negative[first] && v_negative[second]);
    endfunction

    always_comb begin
        logic edge_hit;
        logic contain_hit;

        // Test every edge pair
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
                logic touch;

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
                touch = (!robot_edge_positive[a_b0] && !robot_edge_negative[a_b0]
                        && obstacle_vertex_in_box(row, column, pair_u_positive, pair_u_negative,
                                                  pair_v_positive, pair_v_negative))
                    || (!robot_edge_positive[a_b1] && !robot_edge_negative[a_b1]
                        && obstacle_vertex_in_box(row, next(column), pair_u_positive, pair_u_negative,
                                                  pair_v_positive, pair_v_negative))
                    || (!obstacle_edge_positive[b_a0] && !obstacle_edge_negative[b_a0]
                        && robot_vertex_in_box(column, row, pair_u_positive, pair_u_negative,
                                               pair_v_positive, pair_v_negative))
                    || (!obstacle_edge_positive[b_a1] && !obstacle_edge_negative[b_a1]
                        && robot_vertex_in_box(column, next(row), pair_u_positive, pair_u_negative,
                                               pair_v_positive, pair_v_negative));
                edge_hit = edge_hit || (robot_straddles && obstacle_straddles) || touch;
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
