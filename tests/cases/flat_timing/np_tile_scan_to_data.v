// Tile netlist for flat timing whose scan_in reaches a data pin, not a scan input

module np_tile(clk, rst, scan_en, scan_in, scan_out);
  input clk;
  input rst;
  input scan_en;
  input scan_in;
  output scan_out;
  wire scan_buffered;
  BUFx2_ASAP7_75t_R scan_in_buffer (.A(scan_in), .Y(scan_buffered));
  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(scan_buffered), .SE(scan_en), .SI(rst), .QN(scan_out));
endmodule
