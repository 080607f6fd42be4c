// Tile of the pair: the capture clock passes three delay cells, so the flop
// takes its data from the top flop on the same edge (hold) and sits far from it (skew)
module flat_bad_tile (core_clk, in_data, out_data);
  input core_clk;
  input in_data;
  output out_data;
  wire delayed_first;
  wire delayed_second;
  wire late_clock;

  HB4xp67_ASAP7_75t_L u_delay_0 (.A(core_clk), .Y(delayed_first));
  HB4xp67_ASAP7_75t_L u_delay_1 (.A(delayed_first), .Y(delayed_second));
  HB4xp67_ASAP7_75t_L u_delay_2 (.A(delayed_second), .Y(late_clock));
  DFFHQNx1_ASAP7_75t_L r_capture (.CLK(late_clock), .D(in_data), .QN(out_data));
endmodule
