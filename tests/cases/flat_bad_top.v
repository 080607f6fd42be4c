// Top of a two-level pair whose tile flop is clocked late through delay cells
module flat_bad_top (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;
  wire launch_q;

  DFFHQNx1_ASAP7_75t_L r_launch (.CLK(core_clk), .D(data_in), .QN(launch_q));
  flat_bad_tile u_tile (.core_clk(core_clk), .in_data(launch_q), .out_data(data_out));
endmodule
