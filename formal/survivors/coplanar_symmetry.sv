// Coplanar decision under a sign flip

// Swapping every positive flag with its negative flag is what the other
// projection gives for the same coplanar pair, so the hit must not change.
module coplanar_symmetry (
    input  logic [8:0] robot_edge_positive,
    input  logic [8:0] robot_edge_negative,
    input  logic [8:0] obstacle_edge_positive,
    input  logic [8:0] obstacle_edge_negative
);

    logic hit;
    logic flipped_hit;

`ifdef BAD
    np_coplanar_mutant original (
`else
    np_coplanar original (
`endif
        .robot_edge_positive   (robot_edge_positive),
        .robot_edge_negative   (robot_edge_negative),
        .obstacle_edge_positive(obstacle_edge_positive),
        .obstacle_edge_negative(obstacle_edge_negative),
        .hit                   (hit)
    );

`ifdef BAD
    np_coplanar_mutant flipped (
`else
    np_coplanar flipped (
`endif
        .robot_edge_positive   (robot_edge_negative),
        .robot_edge_negative   (robot_edge_positive),
        .obstacle_edge_positive(obstacle_edge_negative),
        .obstacle_edge_negative(obstacle_edge_positive),
        .hit                   (flipped_hit)
    );

    // Keep each flag pair exclusive, as a sign is
    always_comb begin
        exclusive_robot : assume ((robot_edge_positive & robot_edge_negative) == 9'd0);
        exclusive_obstacle : assume ((obstacle_edge_positive & obstacle_edge_negative) == 9'd0);
        same_hit : assert (hit == flipped_hit);
    end

endmodule
