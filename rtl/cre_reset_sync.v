module cre_reset_sync #(
  parameter STAGES = 2
) (
  input  wire clk,
  input  wire rst_n_async,
  output wire rst
);

  // no flop has an asynchronous reset, so assertion is sampled too. The input
  // must stay low for 32 ns (16 cycles at half rate), 44 ns across a rate
  // switch: a few cycles open the root gates and reset behind them, the rest
  // let a configuration round in flight settle before the engine takes one.
  reg [STAGES-1:0] stage_q;

  always @(posedge clk) begin
    stage_q <= {stage_q[STAGES-2:0], ~rst_n_async};
  end

  assign rst = stage_q[STAGES-1];

endmodule
