module cre_clk_mux_check (
  input lnk5_clk,
  input lnk4_clk,
  input rate_sel,
  output clk_out
);

  cre_clk_mux dut (
    .lnk5_clk(lnk5_clk),
    .lnk4_clk(lnk4_clk),
    .rate_sel(rate_sel),
    .clk_out(clk_out)
  );

  wire en5 = dut.en5;
  wire en4 = dut.en4;

  // The flops start anywhere, and edges of the two clocks come in any order. A start can hold a stale grant or
  // enable in a synchronizer, so rate_sel is held, as at power-up, until each side has taken three edges twice in
  // turn, which flushes what the start left on the way there and back. From then on rate_sel changes at any time
  // and exclusion is asserted.
  reg [1:0] lnk4_first = 2'd0;
  reg [1:0] lnk5_first = 2'd0;
  reg [1:0] lnk4_second = 2'd0;
  reg [1:0] lnk5_second = 2'd0;

  always @(posedge lnk4_clk) begin
    if (lnk4_first != 2'd3)
      lnk4_first <= lnk4_first + 2'd1;
    if (lnk5_first == 2'd3 && lnk4_second != 2'd3)
      lnk4_second <= lnk4_second + 2'd1;
  end

  always @(posedge lnk5_clk) begin
    if (lnk4_first == 2'd3 && lnk5_first != 2'd3)
      lnk5_first <= lnk5_first + 2'd1;
    if (lnk4_second == 2'd3 && lnk5_second != 2'd3)
      lnk5_second <= lnk5_second + 2'd1;
  end

  // keeps its unknown start value
  reg rate_start;

  always @(posedge lnk5_clk)
    rate_start <= rate_start;

  always @(*)
    if (lnk5_second != 2'd3)
      assume (rate_sel == rate_start);

  always @(*)
    if (lnk5_second == 2'd3)
      assert (!(en5 && en4));

  // switches after the start, both ways, so that the assumption leaves the assertion something to hold
  reg lnk4_ran = 1'b0;

  always @(posedge lnk4_clk)
    if (lnk5_second == 2'd3 && en4 && !rate_start)
      lnk4_ran <= 1'b1;

  always @(*) begin
    cover (lnk5_second == 2'd3 && en4 && !rate_start);
    cover (lnk4_ran && en5);
  end

endmodule
