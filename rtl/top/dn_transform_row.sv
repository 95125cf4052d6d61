// Transform row

module dn_transform_row (
    input  logic        clk,
    input  logic [47:0] vertex,
    input  logic [47:0] rotation,
    input  logic [15:0] translation,
    output logic [15:0] world
);

    // Booth partial products of the three products, their negate bits,
    // the translation and one constant
    localparam int OPERANDS = 29;
    localparam int KEPT     = 5;
    localparam int NODES    = OPERANDS + 2 * (OPERANDS - KEPT);
    localparam int LATE     = 3 * KEPT - 6;

    // Each partial product and the translation enter with an inverted sign
    // bit and no sign extension, so their sign weights and the rounding
    // offset are folded into one constant.
    function automatic logic [33:0] constant_term();
        logic [33:0] sum;
        sum = 34'h1FFF;
        for (int j = 0; j < 3; j++) begin
            for (int i = 0; i < 8; i++) begin
                sum = sum - (34'd1 << (17 + 2 * i));
            end
        end
        sum = sum - (34'd1 << 29);
        return sum;
    endfunction

    localparam logic [33:0] CONSTANT = constant_term();

    logic [33:0] node [NODES];
    logic [33:0] kept_q [KEPT];
    logic [33:0] late [LATE + 2];
    logic [33:0] sum;
    logic [19:0] quotient_q;
    logic        round_up_q;
    logic [20:0] rounded;

    // Recode each rotation entry in radix 4 and select the multiples
    for (genvar j = 0; j < 3; j++) begin : g_product
        logic [15:0] x;
        logic [15:0] r;
        logic [15:0] negate;

        assign x = vertex[16*j +: 16];
        assign r = rotation[16*j +: 16];

        for (genvar i = 0; i < 8; i++) begin : g_digit
            logic [2:0]  code;
            logic        one;
            logic        two;
            logic        minus;
            logic [17:0] multiple;
            logic [17:0] partial;

            assign code     = {r[2*i+1], r[2*i], (i == 0) ? 1'b0 : r[2*i-1]};
            assign one      = code[1] ^ code[0];
            assign two      = (code == 3'b011) | (code == 3'b100);
            assign minus    = code[2] & ~(code[1] & code[0]);
            assign multiple = ({18{one}} & {{2{x[15]}}, x}) | ({18{two}} & {x[15], x, 1'b0});
            assign partial  = multiple ^ {18{minus}};

            assign node[8*j+i]   = {16'd0, ~partial[17], partial[16:0]} << (2 * i);
            assign negate[2*i]   = minus;
            assign negate[2*i+1] = 1'b0;
        end

        assign node[24+j] = {18'd0, negate};
    end

    assign node[27] = {4'd0, ~translation[15], translation[14:0], 14'd0};
    assign node[28] = CONSTANT;

    // Reduce the operands with carry-save adders, oldest nodes first, and
    // keep the last few for the next cycle
    for (genvar k = 0; k < OPERANDS - KEPT; k++) begin : g_reduce
        assign node[OPERANDS+2*k]   = node[3*k] ^ node[3*k+1] ^ node[3*k+2];
        assign node[OPERANDS+2*k+1] = ((node[3*k] & node[3*k+1]) | (node[3*k] & node[3*k+2])
                                     | (node[3*k+1] & node[3*k+2])) << 1;
    end

    for (genvar k = 0; k < KEPT; k++) begin : g_kept
        always_ff @(posedge clk) begin
            kept_q[k] <= node[NODES-KEPT+k];
        end

        assign late[k] = kept_q[k];
    end

    for (genvar k = 0; k < KEPT - 2; k++) begin : g_late
        assign late[KEPT+2*k]   = late[3*k] ^ late[3*k+1] ^ late[3*k+2];
        assign late[KEPT+2*k+1] = ((late[3*k] & late[3*k+1]) | (late[3*k] & late[3*k+2])
                                 | (late[3*k+1] & late[3*k+2])) << 1;
    end

    assign sum = late[LATE] + late[LATE+1];

    // Keep the quotient and the tie of a non-negative sum
    always_ff @(posedge clk) begin
        quotient_q <= sum[33:14];
        round_up_q <= ~sum[33] & (&sum[13:0]);
    end

    // Round and saturate
    assign rounded = {quotient_q[19], quotient_q} + {20'd0, round_up_q};

    always_ff @(posedge clk) begin
        if ($signed(rounded) > 21'sd32767) begin
            world <= 16'h7FFF;
        end else if ($signed(rounded) < -21'sd32768) begin
            world <= 16'h8000;
        end else begin
            world <= rounded[15:0];
        end
    end

endmodule
