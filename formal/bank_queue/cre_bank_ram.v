module cre_bank_ram (
  input  wire         clk,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata
);

  // the macro is left out, its read data is free in every cycle
  (* anyseq *) wire [127:0] any_data;

  assign rdata = any_data;

endmodule
