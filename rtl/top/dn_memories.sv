// Vertex and index banks

module dn_memories (
    input  logic         clk,
    input  logic         rst,

    input  logic         write_valid,
    input  logic         write_vertex,
    input  logic [9:0]   write_index,
    input  logic [47:0]  write_data,

    input  logic         index_read_valid,
    input  logic [9:0]   index_read_triangle,
    output logic [119:0] index_rdata,

    input  logic [3:0]   vertex_read_valid,
    input  logic [31:0]  vertex_read_row,
    output logic [191:0] vertex_rdata
);

    logic [31:0] index_word [4];
    logic [63:0] vertex_word [4];

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic       index_write;
        logic       index_read;
        logic       vertex_write;
        logic       vertex_read;
        logic [7:0] index_addr;
        logic [7:0] vertex_addr;

        // Give the lane write priority over a fetch read
        assign index_write  = write_valid & ~write_vertex & (write_index[1:0] == 2'(b));
        assign index_read   = index_read_valid & (index_read_triangle[1:0] == 2'(b)) & ~index_write;
        assign index_addr   = index_write ? write_index[9:2] : index_read_triangle[9:2];

        assign vertex_write = write_valid & write_vertex & (write_index[1:0] == 2'(b));
        assign vertex_read  = vertex_read_valid[b] & ~vertex_write;
        assign vertex_addr  = vertex_write ? write_index[9:2] : vertex_read_row[8*b +: 8];

        dn_sram_index u_index (
            .clk   (clk),
            .enable(index_write | index_read),
            .write (index_write),
            .addr  (index_addr),
            .wdata ({2'd0, write_data[29:0]}),
            .rdata (index_word[b])
        );

        dn_sram_vertex u_vertex (
            .clk   (clk),
            .enable(vertex_write | vertex_read),
            .write (vertex_write),
            .addr  (vertex_addr),
            .wdata ({16'd0, write_data}),
            .rdata (vertex_word[b])
        );

        // Check that fetch reads keep off a bank that the lane writes
        always @(posedge clk) begin
            if (!rst) begin
                read_meets_write : assert (!(index_write & index_read_valid & (index_read_triangle[1:0] == 2'(b)))
                                           && !(vertex_write & vertex_read_valid[b]));
            end
        end

        assign index_rdata[30*b +: 30]  = index_word[b][29:0];
        assign vertex_rdata[48*b +: 48] = vertex_word[b][47:0];
    end

endmodule
