module cre_leaf_gate (
  input  wire clk,
  input  wire en,
  input  wire scan_en,
  output wire gclk
);

  ICGx2_ASAP7_75t_SL u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
