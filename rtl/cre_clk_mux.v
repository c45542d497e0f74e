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
  wire en5_d_n;
  wire en5;

  wire rate4_a_n;
  wire rate4;
  wire en5_in4_a_n;
  wire en5_in4;
  wire en4_d_n;
  wire en4;

  // lnk5 side: rate_sel and the lnk4 enable, two stages each
  DFFHQNx1_ASAP7_75t_R u_rate5_a (.CLK(lnk5_clk), .D(rate_sel),    .QN(rate5_a_n));
  DFFHQNx1_ASAP7_75t_R u_rate5_b (.CLK(lnk5_clk), .D(rate5_a_n),   .QN(rate5));
  DFFHQNx1_ASAP7_75t_R u_en4_a   (.CLK(lnk5_clk), .D(en4),         .QN(en4_in5_a_n));
  DFFHQNx1_ASAP7_75t_R u_en4_b   (.CLK(lnk5_clk), .D(en4_in5_a_n), .QN(en4_in5));

  assign en5_d_n = rate5 | en4_in5;

  // enable changes on the falling edge, while lnk5_clk is low
  DFFLQNx1_ASAP7_75t_R u_en5 (.CLK(lnk5_clk), .D(en5_d_n), .QN(en5));

  // lnk4 side: rate_sel and the lnk5 enable, two stages each
  DFFHQNx1_ASAP7_75t_R u_rate4_a (.CLK(lnk4_clk), .D(rate_sel),    .QN(rate4_a_n));
  DFFHQNx1_ASAP7_75t_R u_rate4_b (.CLK(lnk4_clk), .D(rate4_a_n),   .QN(rate4));
  DFFHQNx1_ASAP7_75t_R u_en5_a   (.CLK(lnk4_clk), .D(en5),         .QN(en5_in4_a_n));
  DFFHQNx1_ASAP7_75t_R u_en5_b   (.CLK(lnk4_clk), .D(en5_in4_a_n), .QN(en5_in4));

  assign en4_d_n = ~rate4 | en5_in4;

  DFFLQNx1_ASAP7_75t_R u_en4 (.CLK(lnk4_clk), .D(en4_d_n), .QN(en4));

  // output and-or: each pulse is a whole high phase of its link clock
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (lnk5_clk),
    .A2 (en5),
    .B1 (lnk4_clk),
    .B2 (en4),
    .Y  (clk_out)
  );

endmodule
