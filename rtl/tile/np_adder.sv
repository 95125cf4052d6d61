// Parallel-prefix adder

module np_adder #(
    parameter int WIDTH = 54
) (
    input  logic [WIDTH-1:0] addend_a,
    input  logic [WIDTH-1:0] addend_b,
    output logic [WIDTH-1:0] sum
);

    localparam int LEVELS = $clog2(WIDTH);

    logic [LEVELS:0][WIDTH-1:0] group_generate;
    logic [LEVELS-1:0][WIDTH-1:0] group_propagate;

    // Form bit generate and propagate
    assign group_generate[0] = addend_a & addend_b;
    assign group_propagate[0] = addend_a ^ addend_b;

    // Combine groups, Sklansky style
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        for (genvar position = 0; position < WIDTH; position++) begin : g_position
            if (((position >> level) & 1) == 1) begin : g_combine
                localparam int SOURCE = ((position >> level) << level) - 1;
                assign group_generate[level+1][position] = group_generate[level][position]
                    | (group_propagate[level][position] & group_generate[level][SOURCE]);
                if (level + 1 < LEVELS) begin : g_group
                    assign group_propagate[level+1][position] = group_propagate[level][position]
                        & group_propagate[level][SOURCE];
                end
            end else begin : g_pass
                assign group_generate[level+1][position] = group_generate[level][position];
                if (level + 1 < LEVELS) begin : g_group
                    assign group_propagate[level+1][position] = group_propagate[level][position];
                end
            end
        end
    end

    // Form the sum bits
    assign sum[0] = group_propagate[0][0];
    assign sum[WIDTH-1:1] = group_propagate[0][WIDTH-1:1] ^ group_generate[LEVELS][WIDTH-2:0];

endmodule
