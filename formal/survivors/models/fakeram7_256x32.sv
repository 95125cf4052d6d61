// Index macro with free read data

// rd_out is left undriven and the proof script makes it a free value in
// every cycle, so the miter decides which copies share it.
module fakeram7_256x32 (
    output logic [31:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [31:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

endmodule
