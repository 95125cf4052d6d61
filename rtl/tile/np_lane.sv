// Engine lane: job decode, operand select, multiplier-accumulator

// A job is a cross-product component (two passes, the second subtracted) or
// a dot product (three passes). Its first pass reads operands two cycles after
// it is assigned, and its result is announced two cycles before it is written,
// so the dispatcher can issue a dependent job exactly in time.
module np_lane (
    input  logic              clk,
    input  logic              rst,
    input  logic              assign_valid,
    input  logic [1:0]        assign_stream,
    input  logic [3:0]        assign_job,
    input  logic              assign_bank,
    input  logic              assign_epoch,
    input  logic              assign_coplanar,
    input  logic [1:0]        assign_axis,
    input  logic [2:0]        assign_round,
    input  logic [3:0][50:0]  cross_vectors,
    input  logic [17:0][50:0] difference_vectors,
    input  logic [5:0][101:0] normal_vectors,
    output logic              free,
    output logic              announce_valid,
    output logic [2:0]        announce_destination,
    output logic [4:0]        announce_index,
    output logic              announce_epoch,
    output logic              result_valid,
    output logic [2:0]        result_destination,
    output logic [4:0]        result_index,
    output logic              result_epoch,
    output logic [53:0]       result
);

    // Streams and result destinations
    localparam logic [1:0] STREAM_TAIL = 2'd0;
    localparam logic [1:0] STREAM_SIGN = 2'd1;
    localparam logic [2:0] TO_NORMAL = 3'd0;
    localparam logic [2:0] TO_CROSS = 3'd1;
    localparam logic [2:0] TO_DISTANCE = 3'd2;
    localparam logic [2:0] TO_ORIENTATION = 3'd3;
    localparam logic [2:0] TO_COPLANAR = 3'd4;

    // Assigned job
    logic       assigned;
    logic [1:0] assigned_stream;
    logic [3:0] assigned_job;
    logic       assigned_bank;
    logic       assigned_epoch;
    logic       assigned_coplanar;
    logic [1:0] assigned_axis;
    logic [2:0] assigned_round;

    // Decoded job
    logic       decoded_dot;
    logic [1:0] decoded_cross_select;
    logic [4:0] decoded_vector_select;
    logic [2:0] decoded_normal_select;
    logic [1:0] decoded_component;
    logic [2:0] decoded_destination;
    logic [4:0] decoded_index;

    // Job held in the select stage
    logic       busy;
    logic       job_dot;
    logic [1:0] job_cross_select;
    logic [4:0] job_vector_select;
    logic [2:0] job_normal_select;
    logic [1:0] job_component;
    logic [2:0] job_destination;
    logic [4:0] job_index;
    logic       job_epoch;
    logic [1:0] pass;
    logic       last_pass;

    // One-hot operand selects of the pass in the select stage
    logic [11:0] narrow_select;
    logic [17:0] wide_select;
    logic [53:0] difference_select;
    logic        select_accumulate;
    logic        select_subtract;

    logic [35:0] value_a;
    logic [17:0] value_b;

    // Operand stage
    logic [35:0] operand_a;
    logic [17:0] operand_b;
    logic        operand_accumulate;
    logic        operand_subtract;
    logic        operand_done;
    logic [2:0]  operand_destination;
    logic [4:0]  operand_index;
    logic        operand_epoch;

    // Middle stage tag
    logic        middle_done;
    logic [2:0]  middle_destination;
    logic [4:0]  middle_index;
    logic        middle_epoch;

    // Accept a job when the select stage is free the cycle after next
    assign last_pass = job_dot ? (pass == 2'd2) : (pass == 2'd1);
    assign free = !assigned && (!busy || !job_dot || (pass != 2'd0));

    // Hold the assigned job
    always_ff @(posedge clk) begin
        if (rst) begin
            assigned <= 1'b0;
        end else begin
            assigned <= assign_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (assign_valid) begin
            assigned_stream <= assign_stream;
            assigned_job <= assign_job;
            assigned_bank <= assign_bank;
            assigned_epoch <= assign_epoch;
            assigned_coplanar <= assign_coplanar;
            assigned_axis <= assign_axis;
            assigned_round <= assign_round;
        end
    end

    // Decode the job
    always_comb begin
        decoded_dot = 1'b0;
        decoded_cross_select = 2'd0;
        decoded_vector_select = 5'd0;
        decoded_normal_select = 3'd0;
        decoded_component = 2'd0;
        decoded_destination = TO_NORMAL;
        decoded_index = 5'(assigned_job);

        if (assigned_stream == STREAM_TAIL && assigned_coplanar) begin
            // Coplanar round: (E x D_j) along the dropped axis
            decoded_cross_select = 2'd2;
            decoded_component = assigned_axis;
            decoded_destination = TO_COPLANAR;
            decoded_index = 5'(3 * assigned_round) + 5'(assigned_job);
            case (assigned_job[1:0])
                2'd0: decoded_vector_select = 5'd8;
                2'd1: decoded_vector_select = 5'd10;
                default: decoded_vector_select = 5'd11;
            endcase
        end else if (assigned_stream == STREAM_TAIL) begin
            // Orientation: C1 = V1 x V2, C2 = V2 x V3, then V4.C1 and V5.C2
            if (assigned_job < 4'd3) begin
                decoded_cross_select = 2'd2;
                decoded_vector_select = 5'd8;
                decoded_component = assigned_job[1:0];
                decoded_destination = TO_CROSS;
            end else if (assigned_job < 4'd6) begin
                decoded_cross_select = 2'd3;
                decoded_vector_select = 5'd9;
                decoded_component = 2'(assigned_job - 4'd3);
                decoded_destination = TO_CROSS;
            end else begin
                decoded_dot = 1'b1;
                decoded_normal_select = (assigned_job == 4'd6) ? 3'd2 : 3'd3;
                decoded_vector_select = (assigned_job == 4'd6) ? 5'd10 : 5'd11;
                decoded_destination = TO_ORIENTATION;
                decoded_index = 5'(assigned_job - 4'd6);
            end
        end else if (assigned_stream == STREAM_SIGN) begin
            // Distances: three against the obstacle normal, three against the robot normal
            decoded_dot = 1'b1;
            decoded_normal_select = {assigned_bank, 1'b0, assigned_job >= 4'd3};
            decoded_vector_select = 5'(assigned_job) + (assigned_bank ? 5'd12 : 5'd2);
            decoded_destination = TO_DISTANCE;
        end else begin
            // Normals: obstacle edges first, then robot edges
            decoded_destination = TO_NORMAL;
            if (assigned_job < 4'd3) begin
                decoded_cross_select = 2'd0;
                decoded_vector_select = 5'd0;
                decoded_component = assigned_job[1:0];
            end else begin
                decoded_cross_select = 2'd1;
                decoded_vector_select = 5'd1;
                decoded_component = 2'(assigned_job - 4'd3);
            end
        end
    end

    // Track the job and its pass
    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            pass <= 2'd0;
        end else if (assigned) begin
            busy <= 1'b1;
            pass <= 2'd0;
        end else if (busy && last_pass) begin
            busy <= 1'b0;
            pass <= 2'd0;
        end else if (busy) begin
            pass <= pass + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (assigned) begin
            job_dot <= decoded_dot;
            job_cross_select <= decoded_cross_select;
            job_vector_select <= decoded_vector_select;
            job_normal_select <= decoded_normal_select;
            job_component <= decoded_component;
            job_destination <= decoded_destination;
            job_index <= decoded_index;
            job_epoch <= assigned_epoch;
        end
    end

    // Decode the selects of the next pass
    always_ff @(posedge clk) begin
        logic       next_busy;
        logic       next_dot;
        logic [1:0] next_pass;
        logic [1:0] next_component;
        logic [1:0] cross_select;
        logic [4:0] vector_select;
        logic [2:0] normal_select;
        logic [1:0] component_a;
        logic [1:0] component_b;

        next_busy = assigned || (busy && !last_pass);
        next_dot = assigned ? decoded_dot : job_dot;
        next_pass = assigned ? 2'd0 : pass + 2'd1;
        next_component = assigned ? decoded_component : job_component;
        cross_select = assigned ? decoded_cross_select : job_cross_select;
        vector_select = assigned ? decoded_vector_select : job_vector_select;
        normal_select = assigned ? decoded_normal_select : job_normal_select;

        // A cross component takes U[c+1] W[c+2], then subtracts U[c+2] W[c+1]
        if (next_dot) begin
            component_a = next_pass;
            component_b = next_pass;
        end else if (next_pass == 2'd0) begin
            component_a = (next_component == 2'd2) ? 2'd0 : next_component + 2'd1;
            component_b = (next_component == 2'd0) ? 2'd2 : next_component - 2'd1;
        end else begin
            component_a = (next_component == 2'd0) ? 2'd2 : next_component - 2'd1;
            component_b = (next_component == 2'd2) ? 2'd0 : next_component + 2'd1;
        end

        for (int source = 0; source < 12; source++) begin
            narrow_select[source] <= next_busy && !next_dot
                && (5'(source) == 5'(3 * cross_select) + 5'(component_a));
        end
        for (int source = 0; source < 18; source++) begin
            wide_select[source] <= next_busy && next_dot
                && (5'(source) == 5'(3 * normal_select) + 5'(component_a));
        end
        for (int source = 0; source < 54; source++) begin
            difference_select[source] <= next_busy
                && (6'(source) == 6'(3 * vector_select) + 6'(component_b));
        end
        select_accumulate <= (next_pass != 2'd0);
        select_subtract <= !next_dot && (next_pass == 2'd1);
    end

    // Select the operands through AND-OR trees
    always_comb begin
        value_a = '0;
        for (int vector = 0; vector < 4; vector++) begin
            for (int component = 0; component < 3; component++) begin
                logic [16:0] narrow;
                narrow = cross_vectors[vector][17*component+:17];
                value_a = value_a | ({36{narrow_select[3*vector+component]}}
                    & {{19{narrow[16]}}, narrow});
            end
        end
        for (int vector = 0; vector < 6; vector++) begin
            for (int component = 0; component < 3; component++) begin
                logic [33:0] wide;
                wide = normal_vectors[vector][34*component+:34];
                value_a = value_a | ({36{wide_select[3*vector+component]}}
                    & {{2{wide[33]}}, wide});
            end
        end
        value_b = '0;
        for (int vector = 0; vector < 18; vector++) begin
            for (int component = 0; component < 3; component++) begin
                logic [16:0] difference;
                difference = difference_vectors[vector][17*component+:17];
                value_b = value_b | ({18{difference_select[3*vector+component]}}
                    & {difference[16], difference});
            end
        end
    end

    // Register the operands
    always_ff @(posedge clk) begin
        operand_a <= value_a;
        operand_b <= value_b;
        operand_accumulate <= select_accumulate;
        operand_subtract <= select_subtract;
        operand_destination <= job_destination;
        operand_index <= job_index;
        operand_epoch <= job_epoch;
        middle_destination <= operand_destination;
        middle_index <= operand_index;
        middle_epoch <= operand_epoch;
        result_destination <= middle_destination;
        result_index <= middle_index;
        result_epoch <= middle_epoch;
    end

    // Announce a result two cycles before it is written
    assign announce_valid = operand_done;
    assign announce_destination = operand_destination;
    assign announce_index = operand_index;
    assign announce_epoch = operand_epoch;

    always_ff @(posedge clk) begin
        if (rst) begin
            operand_done <= 1'b0;
            middle_done <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            operand_done <= busy && last_pass;
            middle_done <= operand_done;
            result_valid <= middle_done;
        end
    end

    np_mult u_mult (
        .clk         (clk),
        .multiplicand(operand_a),
        .multiplier  (operand_b),
        .accumulate  (operand_accumulate),
        .subtract    (operand_subtract),
        .product     (result)
    );

endmodule
