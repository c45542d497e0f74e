module cre_bank_array_check (
  input        clk,
  input        rst,
  input [15:0] br_valid,
  input [15:0] bank_busy,
  input [3:0]  pend_valid
);

  reg        started = 1'b0;
  reg [15:0] busy_before = 16'd0;

  always @(posedge clk) begin
    started <= 1'b1;
    busy_before <= bank_busy;
  end

  // reset in the first cycle, every input free after it
  always @(*)
    if (!started)
      assume (rst);

  // the release reads no bank that was busy at its pick, proved on cre_release
  always @(*)
    if (started)
      assume ((br_valid & busy_before) == 16'd0);

  // end queue, at most two entries held and entry 3 never used
  always @(*)
    if (started) begin
      assert (pend_valid[0] + pend_valid[1] + pend_valid[2] + pend_valid[3] <= 3'd2);
      assert (!pend_valid[3]);
    end

  // entry 2 takes an end when one arrives while entries 0 and 1 are held and
  // entry 0 leaves, since a free entry is chosen before the leaving one clears
  always @(*)
    if (started) begin
      cover (pend_valid[0] && pend_valid[1]);
      cover (pend_valid[2]);
    end

endmodule

bind cre_bank_array cre_bank_array_check u_check (
  .clk(clk),
  .rst(rst),
  .br_valid(br_valid),
  .bank_busy(bank_busy),
  .pend_valid(pend_valid)
);
