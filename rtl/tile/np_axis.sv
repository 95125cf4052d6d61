// Largest normal component

// Magnitudes are compared without negation: for like signs the difference
// decides, for unlike signs the sum. The comparisons are registered, so the
// axis follows the normal by one cycle.
module np_axis (
    input  logic        clk,
    input  logic [33:0] normal_x,
    input  logic [33:0] normal_y,
    input  logic [33:0] normal_z,
    output logic [1:0]  axis
);

    function automatic logic magnitude_not_less(input logic [33:0] first, input logic [33:0] second);
        logic [34:0] difference;
        logic [34:0] sum;
        logic        difference_positive;
        logic        difference_negative;
        logic        sum_positive;
        logic        sum_negative;
        difference = {first[33], first} - {second[33], second};
        sum = {first[33], first} + {second[33], second};
        difference_negative = difference[34];
        difference_positive = !difference[34] && (|difference);
        sum_negative = sum[34];
        sum_positive = !sum[34] && (|sum);
        if (first[33] == second[33]) begin
            return first[33] ? !difference_positive : !difference_negative;
        end else begin
            return first[33] ? !sum_positive : !sum_negative;
        end
    endfunction

    logic x_over_y;
    logic x_over_z;
    logic y_over_z;

    always_ff @(posedge clk) begin
        x_over_y <= magnitude_not_less(normal_x, normal_y);
        x_over_z <= magnitude_not_less(normal_x, normal_z);
        y_over_z <= magnitude_not_less(normal_y, normal_z);
    end

    // Drop x, then y, then z
    always_comb begin
        if (x_over_y && x_over_z) begin
            axis = 2'd0;
        end else if (y_over_z) begin
            axis = 2'd1;
        end else begin
            axis = 2'd2;
        end
    end

endmodule
