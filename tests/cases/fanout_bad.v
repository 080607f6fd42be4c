// Register reaching 65 cell inputs through an inverter and two buffers
module fanout_bad (clock, scan_en, data, result);
  input clock;
  input scan_en;
  input data;
  output result;
  wire q;
  wire q_bar;
  wire left;
  wire right;

  DFFHQNx1_ASAP7_75t_L r_wide (.CLK(clock), .D(data), .QN(q));
  SDFHx1_ASAP7_75t_L r_next (.CLK(clock), .D(data), .SE(scan_en), .SI(q), .QN(result));
  INVx1_ASAP7_75t_L u_invert (.A(q), .Y(q_bar));
  BUFx2_ASAP7_75t_L u_left (.A(q_bar), .Y(left));
  BUFx2_ASAP7_75t_L u_right (.A(q_bar), .Y(right));
  AND5x1_ASAP7_75t_L u_left_0 (.A(left), .B(left), .C(left), .D(left), .E(left), .Y());
  AND5x1_ASAP7_75t_L u_left_1 (.A(left), .B(left), .C(left), .D(left), .E(left), .Y());
  AND5x1_ASAP7_75t_L u_left_2 (.A(left), .B(left), .C(left), .D(left), .E(left), .Y());
  AND5x1_ASAP7_75t_L u_left_3 (.A(left), .B(left), .C(left), .D(left), .E(left), .Y());
  AND5x1_ASAP7_75t_L u_left_4 (.A(left), .B(left), .C(left), .D(left), .E(left), .Y());
  AND5x1_ASAP7_75t_L u_left_5 (.A(left), .B(left), .C(left), .D(left), .E(left), .Y());
  AND5x1_ASAP7_75t_L u_right_0 (.A(right), .B(right), .C(right), .D(right), .E(right), .Y());
  AND5x1_ASAP7_75t_L u_right_1 (.A(right), .B(right), .C(right), .D(right), .E(right), .Y());
  AND5x1_ASAP7_75t_L u_right_2 (.A(right), .B(right), .C(right), .D(right), .E(right), .Y());
  AND5x1_ASAP7_75t_L u_right_3 (.A(right), .B(right), .C(right), .D(right), .E(right), .Y());
  AND5x1_ASAP7_75t_L u_right_4 (.A(right), .B(right), .C(right), .D(right), .E(right), .Y());
  AND5x1_ASAP7_75t_L u_right_5 (.A(right), .B(right), .C(right), .D(right), .E(right), .Y());
  AND5x1_ASAP7_75t_L u_right_6 (.A(right), .B(right), .C(right), .D(right), .E(right), .Y());
endmodule
