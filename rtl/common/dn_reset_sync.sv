// Reset synchronizer

// The cell library's scan flops have no asynchronous reset, so the raw
// reset is only sampled here and every other flop resets synchronously.
module dn_reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    output logic sync_rst
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        stage1 <= async_rst_n;
        stage2 <= stage1;
    end

    assign sync_rst = ~stage2;

endmodule
