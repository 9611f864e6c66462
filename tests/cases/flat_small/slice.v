// -----------------------------------------------------------------------------
// slice.v
// Small block netlist for the flat timing tests
// -----------------------------------------------------------------------------

module flat_slice (clk, scan_en, data_in, data_out);
  input clk;
  input scan_en;
  input data_in;
  output data_out;

  wire clk_leaf;
  wire gated_clk;
  wire capture_qn;
  wire capture_q;
  wire launch_qn;

  BUFx4_ASAP7_75t_R clk_buffer (.A(clk), .Y(clk_leaf));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_leaf), .ENA(capture_q), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk_leaf), .D(data_in), .QN(capture_qn));
  INVx1_ASAP7_75t_R stage (.A(capture_qn), .Y(capture_q));
  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(gated_clk), .D(capture_q), .QN(launch_qn));
  INVx2_ASAP7_75t_R out_stage (.A(launch_qn), .Y(data_out));
endmodule
