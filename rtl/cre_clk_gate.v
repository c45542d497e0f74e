module cre_clk_gate (
  input  wire clk,
  input  wire en,
  input  wire scan_en,
  output wire gclk
);

  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
