module cre_scan_clk_mux (
  input  wire clk_func,
  input  wire clk_scan,
  input  wire scan_mode,
  output wire clk_out
);

  wire scan_mode_n;

  assign scan_mode_n = ~scan_mode;

  // scan_mode is static in every mode, so a plain and-or selects the clock
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_scan),
    .A2 (scan_mode),
    .B1 (clk_func),
    .B2 (scan_mode_n),
    .Y  (clk_out)
  );

endmodule
