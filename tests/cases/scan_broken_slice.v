module lsq_slice (core_clk, core_reset, scan_en, scan_in, scan_out);
  input core_clk;
  input core_reset;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire chain0_first;
  wire chain0_second;
  wire chain1_first;
  wire chain1_second;
  wire chain2_first;
  wire chain2_second;
  wire chain3_first;
  wire chain3_second;
  wire chain4_first;
  wire chain4_second;
  wire chain5_first;
  wire chain5_second;
  wire chain6_first;
  wire chain6_second;
  wire chain7_first;
  wire chain7_second;
  wire chain3_inverted;

  SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(core_clk), .D(core_reset), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_first));
  SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(core_clk), .D(core_reset), .SE(scan_en), .SI(chain0_first), .QN(chain0_second));
  BUFx2_ASAP7_75t_R chain0_output (.A(chain0_second), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(core_clk), .D(core_reset), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_first));
  SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(core_clk), .D(core_reset), .SE(scan_en), .SI(chain1_first), .QN(chain1_second));
  BUFx2_ASAP7_75t_R chain1_output (.A(chain1_second), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(core_clk), .D(core_reset), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_first));
  SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(core_clk), .D(core_reset), .SE(scan_en), .SI(chain2_first), .QN(chain2_second));
  BUFx2_ASAP7_75t_R chain2_output (.A(chain2_second), .Y(scan_out[2]));

  // An inverter between the two flops flips the chain's polarity.
  INVx1_ASAP7_75t_R chain3_inverter (.A(chain3_first), .Y(chain3_inverted));
  SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(core_clk), .D(core_reset), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_first));
  SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(core_clk), .D(core_reset), .SE(scan_en), .SI(chain3_inverted), .QN(chain3_second));
  BUFx2_ASAP7_75t_R chain3_output (.A(chain3_second), .Y(scan_out[3]));

  SDFHx1_ASAP7_75t_R chain4_flop0 (.CLK(core_clk), .D(core_reset), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_first));
  SDFHx1_ASAP7_75t_R chain4_flop1 (.CLK(core_clk), .D(core_reset), .SE(scan_en), .SI(chain4_first), .QN(chain4_second));
  BUFx2_ASAP7_75t_R chain4_output (.A(chain4_second), .Y(scan_out[4]));

  // The second flop takes the chain's input too, so the chain skips the first.
  SDFHx1_ASAP7_75t_R chain5_flop0 (.CLK(core_clk), .D(core_reset), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_first));
  SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(core_clk), .D(core_reset), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_second));
  BUFx2_ASAP7_75t_R chain5_output (.A(chain5_second), .Y(scan_out[5]));

  // The first flop's scan input is left open.
  SDFHx1_ASAP7_75t_R chain6_flop0 (.CLK(core_clk), .D(core_reset), .SE(scan_en), .SI(), .QN(chain6_first));
  SDFHx1_ASAP7_75t_R chain6_flop1 (.CLK(core_clk), .D(core_reset), .SE(scan_en), .SI(chain6_first), .QN(chain6_second));
  BUFx2_ASAP7_75t_R chain6_output (.A(chain6_second), .Y(scan_out[6]));

  SDFHx1_ASAP7_75t_R chain7_flop0 (.CLK(core_clk), .D(core_reset), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_first));
  SDFHx1_ASAP7_75t_R chain7_flop1 (.CLK(core_clk), .D(core_reset), .SE(scan_en), .SI(chain7_first), .QN(chain7_second));
  BUFx2_ASAP7_75t_R chain7_output (.A(chain7_second), .Y(scan_out[7]));

endmodule
