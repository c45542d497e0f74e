module cre_bank_ram (
  input  wire         clk,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata
);

  // the macro is left out and rdata is left undriven, which the formal flow
  // turns into a free value in every cycle
endmodule
