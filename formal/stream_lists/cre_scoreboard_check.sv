module cre_scoreboard_check #(
  parameter NUM_TAGS = 256
) (
  input       clk,
  input       rst,
  input       end_valid,
  input [7:0] end_tag,
  input       sb_end_valid,
  input [7:0] sb_end_tag,
  input       write_en,
  input [7:0] write_tag,
  input       s1_valid,
  input       s1_hit,
  input       s1_live,
  input [7:0] s1_tag,
  input       ctx_open,
  input       ctx_live,
  input [7:0] ctx_tag,
  input       cand_valid,
  input [7:0] cand_tag,
  input [7:0] scan_tag
);

  localparam [7:0] LAST_TAG = NUM_TAGS - 1;

  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  // reset in the first cycle, every input free after it
  always @(*)
    if (!started)
      assume (rst);

  // ends go to the bank array
  always @(*)
    if (started && end_valid)
      assert (end_tag < NUM_TAGS);

  // the pipeline behind it and the timeout scan
  always @(*)
    if (started) begin
      if (sb_end_valid)
        assert (sb_end_tag < NUM_TAGS);
      if (write_en)
        assert (write_tag < NUM_TAGS);
      if (s1_valid && (s1_hit || s1_live))
        assert (s1_tag < NUM_TAGS);
      if (ctx_open && ctx_live)
        assert (ctx_tag < NUM_TAGS);
      if (cand_valid)
        assert (cand_tag < NUM_TAGS);
      assert (scan_tag < NUM_TAGS);
    end

  always @(*)
    if (started)
      cover (end_valid && end_tag == LAST_TAG);

endmodule

bind cre_scoreboard cre_scoreboard_check #(
  .NUM_TAGS(NUM_TAGS)
) u_check (
  .clk(clk),
  .rst(rst),
  .end_valid(end_valid),
  .end_tag(end_tag),
  .sb_end_valid(sb_end_valid),
  .sb_end_tag(sb_end_tag),
  .write_en(write_en),
  .write_tag(write_tag),
  .s1_valid(s1_valid),
  .s1_hit(s1_hit),
  .s1_live(s1_live),
  .s1_tag(s1_tag),
  .ctx_open(ctx_open),
  .ctx_live(ctx_live),
  .ctx_tag(ctx_tag),
  .cand_valid(cand_valid),
  .cand_tag(cand_tag),
  .scan_tag(scan_tag)
);
