// Registers and counters, clk side

module dn_register_file (
    input  logic        clk,
    input  logic        rst,

    input  logic        request,
    input  logic        held_write,
    input  logic [9:0]  held_addr,
    input  logic [31:0] held_wdata,
    output logic        acknowledge,
    output logic [31:0] core_rdata,

    input  logic        pair_accepted,
    input  logic [3:0]  full_results,
    input  logic [3:0]  reject_results,
    input  logic        kill_sent,
    input  logic        verdict_accepted,
    input  logic        fill_accepted,
    input  logic        fill_reserved,
    input  logic [3:0]  cancel_results,

    input  logic [2:0]  entries_in_use,
    input  logic        intake_empty,
    input  logic        lane_idle,
    input  logic        verdict_empty
);

    localparam logic [31:0] ID_VALUE     = 32'h4E50_0101;
    localparam logic [31:0] CONFIG_VALUE = {13'd0, 3'd4, 4'd0, 4'd12, 4'd0, 4'd4};

    localparam logic [9:0] ADDR_ID      = 10'h000;
    localparam logic [9:0] ADDR_CONFIG  = 10'h001;
    localparam logic [9:0] ADDR_STATUS  = 10'h002;
    localparam logic [9:0] ADDR_CONTROL = 10'h003;
    localparam logic [9:0] ADDR_PAIRS   = 10'h004;
    localparam logic [9:0] ADDR_FULL    = 10'h005;
    localparam logic [9:0] ADDR_REJECT  = 10'h006;
    localparam logic [9:0] ADDR_KILLS   = 10'h007;
    localparam logic [9:0] ADDR_VERDICT = 10'h008;
    localparam logic [9:0] ADDR_FILLS   = 10'h009;
    localparam logic [9:0] ADDR_ERRORS  = 10'h00A;
    localparam logic [9:0] ADDR_CANCEL  = 10'h00B;
    localparam logic [9:0] ADDR_SCRATCH = 10'h00C;

    localparam int COUNTERS = 8;

    // Counters whose event arrives one cycle after its port
    localparam logic [COUNTERS-1:0] REGISTERED_EVENT = 8'b1111_0111;

    logic        request_seen;
    logic        access;
    logic        ack_q;
    logic [31:0] rdata_q;
    logic [31:0] scratch_q;
    logic        clear_q;
    logic        freeze_q;
    logic [31:0] read_value;

    logic                control_selected;
    logic                control_changed;
    logic                control_write;
    logic                control_boundary;
    logic [COUNTERS-1:0] counter_selected;
    logic [COUNTERS-1:0] counter_write;
    logic [COUNTERS-1:0] load_counter;
    logic                clear_counters;

    logic [3:0]  event_q [COUNTERS];
    logic [3:0]  event_now [COUNTERS];
    logic [31:0] count_q [COUNTERS];
    logic [COUNTERS-1:0] upper_ones;
    logic [COUNTERS-1:0] upper_carry;
    logic [4:0]  low_sum [COUNTERS];
    logic [31:0] count_next [COUNTERS];

    dn_sync u_request_sync (
        .clk     (clk),
        .rst     (rst),
        .async_in(request),
        .sync_out(request_seen)
    );

    // Serve a request once, then hold the acknowledge until it drops
    // The held fields from reg_clk are stable while the request is seen, and
    // also in the cycle after the access, because the request cannot drop
    // before the acknowledge has crossed back. The counters load from them in
    // that cycle.
    assign access = request_seen & ~ack_q;

    // Decode CONTROL and the counters
    assign control_selected = held_addr == ADDR_CONTROL;
    assign control_write    = access & held_write & control_selected;

    for (genvar c = 0; c < COUNTERS; c++) begin : g_select
        assign counter_selected[c] = held_addr == ADDR_PAIRS + 10'(c);
        assign counter_write[c]    = access & held_write & counter_selected[c];
    end

    // Find the CONTROL writes that set a boundary
    // FREEZE is compared before the write loads it. A write that neither
    // clears nor changes FREEZE must leave every counter as it is.
    assign control_changed  = held_wdata[0] | (held_wdata[1] != freeze_q);
    assign control_boundary = control_write & control_changed;

    // Load FREEZE and SCRATCH, and mark each boundary
    // clear_q is high in the cycle after the access of every clear, FREEZE
    // change or counter write, not only of a clear.
    always_ff @(posedge clk) begin
        if (rst) begin
            ack_q     <= 1'b0;
            clear_q   <= 1'b0;
            freeze_q  <= 1'b0;
            scratch_q <= 32'd0;
        end else begin
            ack_q   <= request_seen;
            clear_q <= control_boundary | (|counter_write);
            if (control_write) begin
                freeze_q <= held_wdata[1];
            end
            if (access & held_write & (held_addr == ADDR_SCRATCH)) begin
                scratch_q <= held_wdata;
            end
        end
    end

    // Keep the read data stable for the reg_clk side
    always_ff @(posedge clk) begin
        if (access & ~held_write) begin
            rdata_q <= read_value;
        end
    end

    always_comb begin
        case (held_addr)
            ADDR_ID:      read_value = ID_VALUE;
            ADDR_CONFIG:  read_value = CONFIG_VALUE;
            ADDR_STATUS:  read_value = {26'd0, verdict_empty, lane_idle, intake_empty, entries_in_use};
            ADDR_CONTROL: read_value = {30'd0, freeze_q, 1'b0};
            ADDR_PAIRS:   read_value = count_q[0];
            ADDR_FULL:    read_value = count_q[1];
            ADDR_REJECT:  read_value = count_q[2];
            ADDR_KILLS:   read_value = count_q[3];
            ADDR_VERDICT: read_value = count_q[4];
            ADDR_FILLS:   read_value = count_q[5];
            ADDR_ERRORS:  read_value = count_q[6];
            ADDR_CANCEL:  read_value = count_q[7];
            ADDR_SCRATCH: read_value = scratch_q;
            default:      read_value = 32'd0;
        endcase
    end

    // Load or clear the counters in the cycle after the access
    assign clear_counters = clear_q & control_selected & held_wdata[0];

    for (genvar c = 0; c < COUNTERS; c++) begin : g_load
        assign load_counter[c] = clear_q & counter_selected[c];
    end

    // Register the events, then count them
    // FREEZE holds the event stage from the cycle after the access, and the
    // event of the access cycle itself is dropped there. A registered event
    // reaches that stage a cycle after its port, so it is dropped while clear_q
    // is high. A kill comes from the kill port itself and is dropped in the
    // access cycle.
    assign event_now[0] = {3'd0, pair_accepted};
    assign event_now[1] = full_results;
    assign event_now[2] = reject_results;
    assign event_now[3] = {3'd0, kill_sent};
    assign event_now[4] = {3'd0, verdict_accepted};
    assign event_now[5] = {3'd0, fill_accepted};
    assign event_now[6] = {3'd0, fill_reserved};
    assign event_now[7] = cancel_results;

    for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
        logic event_dropped;

        if (REGISTERED_EVENT[c]) begin : g_registered
            assign event_dropped = clear_q & (control_selected | counter_selected[c]);
        end else begin : g_port
            assign event_dropped = control_boundary | counter_write[c];
        end

        always_ff @(posedge clk) begin
            if (rst | freeze_q | event_dropped) begin
                event_q[c] <= 4'd0;
            end else begin
                event_q[c] <= event_now[c];
            end
        end

        // Add the events, saturating at all ones
        // At most 12 events come in a cycle, so a count can overflow only
        // while its upper 28 bits are all ones. The upper bits then hold and
        // the low four saturate, which keeps the wide AND off the carry chain.
        assign upper_ones[c]        = &count_q[c][31:4];
        assign low_sum[c]           = {1'b0, count_q[c][3:0]} + {1'b0, event_q[c]};
        assign upper_carry[c]       = low_sum[c][4] & ~upper_ones[c];
        assign count_next[c][31:4]  = count_q[c][31:4] + {27'd0, upper_carry[c]};
        assign count_next[c][3:0]   = (low_sum[c][4] & upper_ones[c]) ? 4'hF : low_sum[c][3:0];

        always_ff @(posedge clk) begin
            if (rst | clear_counters) begin
                count_q[c] <= 32'd0;
            end else begin
                count_q[c] <= load_counter[c] ? held_wdata : count_next[c];
            end
        end
    end

    assign acknowledge = ack_q;
    assign core_rdata  = rdata_q;

    // Result counters against their own count of the captures' totals
    // The totals arrive a cycle after the tiles' result ports, so the total that arrives in the
    // cycle after an access is the access cycle's own and is never counted. A count trails the
    // totals by two cycles, as the counters' event and count stages do.
    logic [3:0]  check_total [3];
    logic [9:0]  check_address [3];
    logic        check_control;
    logic        check_changes;
    logic        check_control_q;
    logic        check_clear_q;
    logic        check_freeze_q;
    logic        check_frozen_q;
    logic [2:0]  check_written_q;
    logic [31:0] check_wdata_q;

    assign check_total[0] = full_results;
    assign check_total[1] = reject_results;
    assign check_total[2] = cancel_results;
    assign check_address[0] = 10'h005;
    assign check_address[1] = 10'h006;
    assign check_address[2] = 10'h00B;

    // A CONTROL write acts when it clears or changes FREEZE
    assign check_control = access & held_write & (held_addr == 10'h003);
    assign check_changes = held_wdata[0] | (held_wdata[1] != check_frozen_q);

    // Take the access into the cycle after it, where every boundary falls
    always_ff @(posedge clk) begin
        if (rst) begin
            check_control_q <= 1'b0;
            check_written_q <= 3'd0;
            check_frozen_q  <= 1'b0;
        end else begin
            check_control_q <= check_control & check_changes;
            for (int r = 0; r < 3; r++) begin
                check_written_q[r] <= access & held_write & (held_addr == check_address[r]);
            end
            if (check_control_q) begin
                check_frozen_q <= check_freeze_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        check_clear_q  <= held_wdata[0];
        check_freeze_q <= held_wdata[1];
        check_wdata_q  <= held_wdata;
    end

    for (genvar r = 0; r < 3; r++) begin : g_result_check
        localparam int COUNTER = (r == 0) ? 1 : (r == 1) ? 2 : 7;

        logic        touched;
        logic [3:0]  total_q;
        logic [31:0] expected_q;
        logic [32:0] sum;

        assign touched = check_control_q | check_written_q[r];
        assign sum = {1'b0, expected_q} + {29'd0, total_q};

        // Drop the total of the access cycle
        always_ff @(posedge clk) begin
            if (rst | touched) begin
                total_q <= 4'd0;
            end else begin
                total_q <= check_total[r];
            end
        end

        // Count under the state before the boundary, then load, clear or hold
        always_ff @(posedge clk) begin
            if (rst) begin
                expected_q <= 32'd0;
            end else if (check_written_q[r]) begin
                expected_q <= check_wdata_q;
            end else if (check_control_q & check_clear_q) begin
                expected_q <= 32'd0;
            end else if (~check_frozen_q) begin
                expected_q <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
            end
        end

        always @(posedge clk) begin
            if (!rst) begin
                result_count_exact : assert (count_q[COUNTER] == expected_q);
            end
        end
    end

endmodule
