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

    localparam logic [31:0] ID_VALUE     = 32'h4E50_0100;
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
    logic [31:0] read_value;

    logic [3:0]  event_q [COUNTERS];
    logic [3:0]  event_now [COUNTERS];
    logic [31:0] count_q [COUNTERS];

    dn_sync u_request_sync (
        .clk     (clk),
        .rst     (rst),
        .async_in(request),
        .sync_out(request_seen)
    );

    // Serve a request once, then hold the acknowledge until it drops
    // The held fields from reg_clk are stable while the request is seen.
    assign access = request_seen & ~ack_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            ack_q     <= 1'b0;
            clear_q   <= 1'b0;
            scratch_q <= 32'd0;
        end else begin
            ack_q   <= request_seen;
            clear_q <= access & held_write & (held_addr == ADDR_CONTROL) & held_wdata[0];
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

    // Register the events, then count them
    // The clear takes effect a cycle after its access. An event that arrives
    // in that cycle was at its port in the access cycle and is dropped, except
    // a kill, which is taken from the kill port itself and so belongs to the
    // cycle after the access.
    assign event_now[0] = {3'd0, pair_accepted};
    assign event_now[1] = full_results;
    assign event_now[2] = reject_results;
    assign event_now[3] = {3'd0, kill_sent};
    assign event_now[4] = {3'd0, verdict_accepted};
    assign event_now[5] = {3'd0, fill_accepted};
    assign event_now[6] = {3'd0, fill_reserved};
    assign event_now[7] = cancel_results;

    for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
        always_ff @(posedge clk) begin
            if (rst | (clear_q & REGISTERED_EVENT[c])) begin
                event_q[c] <= 4'd0;
            end else begin
                event_q[c] <= event_now[c];
            end
        end

        always_ff @(posedge clk) begin
            if (rst | clear_q) begin
                count_q[c] <= 32'd0;
            end else begin
                count_q[c] <= count_q[c] + {28'd0, event_q[c]};
            end
        end
    end

    assign acknowledge = ack_q;
    assign core_rdata  = rdata_q;

endmodule
