module lsq_top (core_clk, ring_clk, data_out);
  input core_clk;
  input ring_clk;
  output [3:0] data_out;

  wire toggle;

  DFFHQNx1_ASAP7_75t_R source (.CLK(core_clk), .D(toggle), .QN(toggle));
  lsq_slice u_slice0 (.core_clk(core_clk), .data_in(toggle), .data_out(data_out[0]));
  lsq_slice u_slice1 (.core_clk(core_clk), .data_in(toggle), .data_out(data_out[1]));
  lsq_slice u_slice2 (.core_clk(core_clk), .data_in(toggle), .data_out(data_out[2]));
  lsq_slice u_slice3 (.core_clk(core_clk), .data_in(toggle), .data_out(data_out[3]));

endmodule
