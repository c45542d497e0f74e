module cre_sync #(
  parameter WIDTH  = 1,
  parameter STAGES = 2
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  // bits [WIDTH-1:0] are the first stage
  reg [STAGES*WIDTH-1:0] stage_q;

  always @(posedge clk) begin
    stage_q <= {stage_q[(STAGES-1)*WIDTH-1:0], d};
  end

  assign q = stage_q[STAGES*WIDTH-1 -: WIDTH];

endmodule
