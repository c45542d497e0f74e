module cre_release_check (
  input        clk,
  input        rst,
  input [15:0] br_valid,
  input [15:0] bank_busy,
  input [15:0] head_valid,
  input [15:0] pop_ok,
  input [15:0] pop
);

  reg        started = 1'b0;
  reg        rst_before = 1'b0;
  reg [15:0] busy_before = 16'd0;

  always @(posedge clk) begin
    started <= 1'b1;
    rst_before <= rst;
    busy_before <= bank_busy;
  end

  // reset in the first cycle, every input free after it
  always @(*)
    if (!started)
      assume (rst);

  // bank reads
  always @(*)
    if (started)
      assert ((br_valid & busy_before) == 16'd0);

  always @(*)
    if (started && rst_before)
      assert (br_valid == 16'd0);

  // pops, which the stream lists take as given
  always @(*)
    assert ((pop & (pop - 16'd1)) == 16'd0);

  always @(*)
    assert ((pop & ~(head_valid & pop_ok)) == 16'd0);

  // a read next to a busy bank, and a pop
  always @(*)
    if (started) begin
      cover (!rst_before && (br_valid != 16'd0) && (busy_before != 16'd0));
      cover (pop != 16'd0);
    end

endmodule

bind cre_release cre_release_check u_check (
  .clk(clk),
  .rst(rst),
  .br_valid(br_valid),
  .bank_busy(bank_busy),
  .head_valid(head_valid),
  .pop_ok(pop_ok),
  .pop(pop)
);
