// Tile netlist that does not link for flat timing: np_tile holds no cells

module np_tile(clk, rst, scan_en, scan_in, scan_out);
  input clk;
  input rst;
  input scan_en;
  input scan_in;
  output scan_out;
endmodule
