// -----------------------------------------------------------------------------
// top.v
// Small top netlist with two copies of the block
// -----------------------------------------------------------------------------

module flat_top (clk, scan_en, data_in, data_out);
  input clk;
  input scan_en;
  input data_in;
  output data_out;

  wire clk_tree;
  wire input_qn;
  wire link;
  wire slice_out;
  wire [63:0] memory_data;
  wire merged;
  wire output_qn;

  BUFx4_ASAP7_75t_R clk_root (.A(clk), .Y(clk_tree));
  DFFHQNx1_ASAP7_75t_R input_reg (.CLK(clk_tree), .D(data_in), .QN(input_qn));
  flat_slice u_slice0 (.clk(clk_tree), .scan_en(scan_en), .data_in(input_qn), .data_out(link));
  flat_slice u_slice1 (.clk(clk_tree), .scan_en(scan_en), .data_in(link), .data_out(slice_out));
  fakeregfile_128x64 u_memory (.rclk(clk_tree), .ren_in(input_qn), .rdata_out(memory_data));
  AND2x2_ASAP7_75t_R merge (.A(slice_out), .B(memory_data[0]), .Y(merged));
  DFFHQNx1_ASAP7_75t_R output_reg (.CLK(clk_tree), .D(merged), .QN(output_qn));
  BUFx2_ASAP7_75t_R out_buffer (.A(output_qn), .Y(data_out));
endmodule
