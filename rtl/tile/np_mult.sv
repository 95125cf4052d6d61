// Multiplier-accumulator lane, 36 x 18 signed

// Radix-4 Booth digits of the 18-bit operand select multiples of the 36-bit
// operand. The first stage reduces the nine partial products and the
// sign-extension constant to three rows, the second stage adds the previous
// result when accumulating and resolves the sum. Subtraction negates every
// Booth digit, so it costs nothing in the tree.
module np_mult (
    input  logic        clk,
    input  logic [35:0] multiplicand,
    input  logic [17:0] multiplier,
    input  logic        accumulate,
    input  logic        subtract,
    output logic [53:0] product
);

    // Sum of -2^37 over the nine rows, modulo 2^54
    localparam logic [53:0] SIGN_CONSTANT = 54'h15556000000000;

    logic [18:0]      multiplier_extended;
    logic [8:0]       digit_negative;
    logic [8:0]       digit_single;
    logic [8:0]       digit_double;
    logic [37:0]      multiple_single;
    logic [37:0]      multiple_double;
    logic [8:0][37:0] partial;
    logic [9:0][53:0] rows;

    logic [53:0] level1_sum [3];
    logic [53:0] level1_carry [3];
    logic [53:0] level2_sum [2];
    logic [53:0] level2_carry [2];
    logic [53:0] level3_sum;
    logic [53:0] level3_carry;
    logic [53:0] level4_sum;
    logic [53:0] level4_carry;

    logic [53:0] middle_sum;
    logic [53:0] middle_carry;
    logic [53:0] middle_constant;
    logic        middle_accumulate;

    logic [53:0] previous;
    logic [53:0] level5_sum;
    logic [53:0] level5_carry;
    logic [53:0] level6_sum;
    logic [53:0] level6_carry;
    logic [53:0] total;

    // Recode the multiplier
    assign multiplier_extended = {multiplier, 1'b0};

    for (genvar digit = 0; digit < 9; digit++) begin : g_digit
        logic [2:0] triplet;

        assign triplet = multiplier_extended[2*digit+2:2*digit];
        assign digit_negative[digit] = triplet[2] ^ subtract;
        assign digit_single[digit] = triplet[1] ^ triplet[0];
        assign digit_double[digit] = (triplet[2] & ~triplet[1] & ~triplet[0])
            | (~triplet[2] & triplet[1] & triplet[0]);
    end

    // Select the partial products
    assign multiple_single = {{2{multiplicand[35]}}, multiplicand};
    assign multiple_double = {multiplicand[35], multiplicand, 1'b0};

    for (genvar digit = 0; digit < 9; digit++) begin : g_partial
        assign partial[digit] = (({38{digit_single[digit]}} & multiple_single)
            | ({38{digit_double[digit]}} & multiple_double)) ^ {38{digit_negative[digit]}};
    end

    // Place the rows with inverted sign bits and the negation ones
    always_comb begin
        rows = '0;
        for (int digit = 0; digit < 9; digit++) begin
            rows[digit] = {16'b0, ~partial[digit][37], partial[digit][36:0]} << (2 * digit);
        end
        for (int digit = 1; digit < 9; digit++) begin
            rows[digit][2*digit-2] = digit_negative[digit-1];
        end
        rows[9] = SIGN_CONSTANT;
        rows[9][16] = digit_negative[8];
    end

    // Reduce ten rows to three
    for (genvar group = 0; group < 3; group++) begin : g_level1
        assign level1_sum[group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
        assign level1_carry[group] = ((rows[3*group] & rows[3*group+1])
            | (rows[3*group] & rows[3*group+2])
            | (rows[3*group+1] & rows[3*group+2])) << 1;
    end

    assign level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
    assign level2_carry[0] = ((level1_sum[0] & level1_carry[0])
        | (level1_sum[0] & level1_sum[1])
        | (level1_carry[0] & level1_sum[1])) << 1;
    assign level2_sum[1] = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
    assign level2_carry[1] = ((level1_carry[1] & level1_sum[2])
        | (level1_carry[1] & level1_carry[2])
        | (level1_sum[2] & level1_carry[2])) << 1;

    assign level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
    assign level3_carry = ((level2_sum[0] & level2_carry[0])
        | (level2_sum[0] & level2_sum[1])
        | (level2_carry[0] & level2_sum[1])) << 1;

    assign level4_sum = level3_sum ^ level3_carry ^ level2_carry[1];
    assign level4_carry = ((level3_sum & level3_carry)
        | (level3_sum & level2_carry[1])
        | (level3_carry & level2_carry[1])) << 1;

    // Register the three rows
    always_ff @(posedge clk) begin
        middle_sum <= level4_sum;
        middle_carry <= level4_carry;
        middle_constant <= rows[9];
        middle_accumulate <= accumulate;
    end

    // Add the previous result and resolve
    assign previous = middle_accumulate ? product : 54'b0;

    assign level5_sum = middle_sum ^ middle_carry ^ middle_constant;
    assign level5_carry = ((middle_sum & middle_carry)
        | (middle_sum & middle_constant)
        | (middle_carry & middle_constant)) << 1;

    assign level6_sum = level5_sum ^ level5_carry ^ previous;
    assign level6_carry = ((level5_sum & level5_carry)
        | (level5_sum & previous)
        | (level5_carry & previous)) << 1;

    np_adder #(
        .WIDTH(54)
    ) u_adder (
        .addend_a(level6_sum),
        .addend_b(level6_carry),
        .sum     (total)
    );

    always_ff @(posedge clk) begin
        product <= total;
    end

endmodule
