// Register port, reg_clk side

module dn_reg_bridge (
    input  logic        reg_clk,
    input  logic        reg_rst,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        request,
    output logic        held_write,
    output logic [9:0]  held_addr,
    output logic [31:0] held_wdata,
    input  logic        acknowledge,
    input  logic [31:0] core_rdata
);

    typedef enum logic [1:0] {
        IDLE,
        REQUEST,
        RELEASE,
        DONE
    } state_t;

    state_t      state_q;
    logic        req_q;
    logic        write_q;
    logic [9:0]  addr_q;
    logic [31:0] wdata_q;
    logic [31:0] rdata_q;
    logic        ack_q;
    logic        request_q;
    logic        ack_seen;
    logic        load_fields;

    dn_sync u_ack_sync (
        .clk     (reg_clk),
        .rst     (reg_rst),
        .async_in(acknowledge),
        .sync_out(ack_seen)
    );

    // Register the request, and hold its fields until it is answered
    // The fields have no reset, so a core access still in progress
    // during a reg_clk reset reads stable values.
    assign load_fields = ~reg_rst & (state_q == IDLE) & ~req_q;

    always_ff @(posedge reg_clk) begin
        if (load_fields) begin
            write_q <= reg_write;
            addr_q  <= reg_addr[11:2];
            wdata_q <= reg_wdata;
        end
    end

    // Run the four-phase handshake on both sides
    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            req_q     <= 1'b0;
            state_q   <= IDLE;
            request_q <= 1'b0;
            ack_q     <= 1'b0;
            rdata_q   <= 32'd0;
        end else begin
            req_q <= reg_req;
            case (state_q)
                IDLE: begin
                    if (req_q & ~ack_seen) begin
                        state_q   <= REQUEST;
                        request_q <= 1'b1;
                    end
                end
                REQUEST: begin
                    if (ack_seen) begin
                        state_q   <= RELEASE;
                        request_q <= 1'b0;
                        rdata_q   <= write_q ? 32'd0 : core_rdata;
                    end
                end
                RELEASE: begin
                    if (~ack_seen) begin
                        state_q <= DONE;
                        ack_q   <= 1'b1;
                    end
                end
                default: begin
                    if (~req_q) begin
                        state_q <= IDLE;
                        ack_q   <= 1'b0;
                        rdata_q <= 32'd0;
                    end
                end
            endcase
        end
    end

    assign request    = request_q;
    assign held_write = write_q;
    assign held_addr  = addr_q;
    assign held_wdata = wdata_q;
    assign reg_ack    = ack_q;
    assign reg_rdata  = rdata_q;

endmodule
