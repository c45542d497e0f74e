module cre_reset_sync #(
  parameter STAGES = 2
) (
  input  wire clk,
  input  wire rst_n_async,
  output wire rst
);

  // no flop has an asynchronous reset, so assertion is sampled too
  reg [STAGES-1:0] stage_q;

  always @(posedge clk) begin
    stage_q <= {stage_q[STAGES-2:0], ~rst_n_async};
  end

  assign rst = stage_q[STAGES-1];

endmodule
