module cre_bank_array_check (
  input        clk,
  input        rst,
  input [15:0] br_valid,
  input [15:0] bank_busy,
  input        enqueue,
  input        free_found,
  input [2:0]  pend_valid,
  input [2:0]  alloc_sel,
  input [2:0]  out_sel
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

  // end queue, an arriving end always finds a free entry and at most two are held
  always @(*)
    if (started) begin
      if (enqueue)
        assert (free_found);
      assert (pend_valid[0] + pend_valid[1] + pend_valid[2] <= 2'd2);
    end

  // entry 2 takes an end when one arrives while entries 0 and 1 are held and
  // entry 0 leaves, since a free entry is chosen before the leaving one clears
  always @(*)
    if (started) begin
      cover (pend_valid[0] && pend_valid[1]);
      cover (enqueue && alloc_sel[2] && out_sel[0]);
      cover (pend_valid[2]);
    end

endmodule

bind cre_bank_array cre_bank_array_check u_check (
  .clk(clk),
  .rst(rst),
  .br_valid(br_valid),
  .bank_busy(bank_busy),
  .enqueue(enqueue),
  .free_found(free_found),
  .pend_valid(pend_valid),
  .alloc_sel(alloc_sel),
  .out_sel(out_sel)
);
