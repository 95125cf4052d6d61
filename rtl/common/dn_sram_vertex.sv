// Vertex bank, 256 x 64

// Read data is valid only in the cycle after an enabled read, and the
// macro drives unknown data after a cycle with enable low, so callers
// capture it in that cycle.
module dn_sram_vertex (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    fakeram_256x64 u_macro (
        .clk    (clk),
        .ce_in  (enable),
        .we_in  (write),
        .addr_in(addr),
        .wd_in  (wdata),
        .rd_out (rdata)
    );

endmodule
