// Tile netlist for flat timing whose only flop has no clock

module np_tile(clk, rst, scan_en, scan_in, scan_out);
  input clk;
  input rst;
  input scan_en;
  input scan_in;
  output scan_out;
  SDFHx1_ASAP7_75t_R first (.CLK(rst), .D(rst), .SE(scan_en), .SI(scan_in), .QN(scan_out));
endmodule
