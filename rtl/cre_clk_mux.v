module cre_clk_mux (
  input  wire lnk5_clk,
  input  wire lnk4_clk,
  input  wire rate_sel,
  output wire clk_out
);

  wire rate5_a_n;
  wire rate5;
  wire en4_in5_a_n;
  wire en4_in5;
  wire en4_in5_n;
  wire grant_n;
  wire grant;
  wire grant_d;
  wire en5_d_n;
  wire en5;

  wire grant_in4_a;
  wire grant_in4_n;
  wire en4;

  // lnk5 side: rate_sel and the lnk4 enable, two stages each
  DFFHQNx1_ASAP7_75t_R u_rate5_a (.CLK(lnk5_clk), .D(rate_sel),    .QN(rate5_a_n));
  DFFHQNx1_ASAP7_75t_R u_rate5_b (.CLK(lnk5_clk), .D(rate5_a_n),   .QN(rate5));
  DFFHQNx1_ASAP7_75t_R u_en4_a   (.CLK(lnk5_clk), .D(en4),         .QN(en4_in5_a_n));
  DFFHQNx1_ASAP7_75t_R u_en4_b   (.CLK(lnk5_clk), .D(en4_in5_a_n), .QN(en4_in5));

  INVx1_ASAP7_75t_R u_en4_in5_inv (.A(en4_in5), .Y(en4_in5_n));
  INVx1_ASAP7_75t_R u_grant_inv   (.A(grant_n), .Y(grant));

  // grant to the lnk4 side: raised for half rate once the lnk4 enable is seen low, and taken back for full rate
  // only once the lnk4 enable is seen high. A grant is never withdrawn before the lnk4 side has acted on it,
  // because a short grant could still reach the lnk4 enable after the lnk5 enable had risen again.
  MAJx2_ASAP7_75t_R u_grant_maj (.A(grant), .B(rate5), .C(en4_in5_n), .Y(grant_d));
  DFFLQNx1_ASAP7_75t_R u_grant (.CLK(lnk5_clk), .D(grant_d), .QN(grant_n));

  // lnk5 enable: no grant out and the lnk4 enable seen low; it changes on the falling edge, while lnk5_clk is low
  OR3x1_ASAP7_75t_R u_en5_or (.A(rate5), .B(grant), .C(en4_in5), .Y(en5_d_n));
  DFFLQNx1_ASAP7_75t_R u_en5 (.CLK(lnk5_clk), .D(en5_d_n), .QN(en5));

  // lnk4 side: the grant, two stages
  DFFHQNx1_ASAP7_75t_R u_grant_a (.CLK(lnk4_clk), .D(grant_n),     .QN(grant_in4_a));
  DFFHQNx1_ASAP7_75t_R u_grant_b (.CLK(lnk4_clk), .D(grant_in4_a), .QN(grant_in4_n));

  // lnk4 enable follows the grant; it also acknowledges it to the lnk5 side
  DFFLQNx1_ASAP7_75t_R u_en4 (.CLK(lnk4_clk), .D(grant_in4_n), .QN(en4));

  // output and-or: each pulse is a whole high phase of its link clock
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (lnk5_clk),
    .A2 (en5),
    .B1 (lnk4_clk),
    .B2 (en4),
    .Y  (clk_out)
  );

endmodule
