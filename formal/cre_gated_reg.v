module cre_gated_reg #(
  parameter WIDTH = 32
) (
  input  wire             clk,
  input  wire             en,
  input  wire             scan_en,
  input  wire [WIDTH-1:0] d,
  output reg  [WIDTH-1:0] q
);

  // the proofs have one clock, so each leaf gate is taken as the load enable
  // that it stands for: its latch passes an edge exactly when en or scan_en
  // was 1 before it
  always @(posedge clk)
    if (en | scan_en)
      q <= d;

endmodule
