module cre_bank_array_tags #(
  parameter NUM_TAGS = 256
) (
  input       clk,
  input       rst,
  input       end_valid,
  input [7:0] end_tag,
  input [2:0] pend_valid,
  input [7:0] pend_tag [0:2],
  input       slot_done_valid,
  input [7:0] slot_done_tag
);

  localparam [7:0] LAST_TAG = NUM_TAGS - 1;

  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  // reset in the first cycle, every other input free after it
  always @(*)
    if (!started)
      assume (rst);

  // ends from the scoreboard, proved on it
  always @(*)
    if (started && end_valid)
      assume (end_tag < NUM_TAGS);

  // slot done to the stream lists, and the end queue behind it
  always @(*)
    if (started) begin
      if (slot_done_valid)
        assert (slot_done_tag < NUM_TAGS);
      if (pend_valid[0])
        assert (pend_tag[0] < NUM_TAGS);
      if (pend_valid[1])
        assert (pend_tag[1] < NUM_TAGS);
      if (pend_valid[2])
        assert (pend_tag[2] < NUM_TAGS);
    end

  always @(*)
    if (started)
      cover (slot_done_valid && slot_done_tag == LAST_TAG);

endmodule

// the bank array has no tag count of its own, so the job gives it as TAGS
bind cre_bank_array cre_bank_array_tags #(
  .NUM_TAGS(`TAGS)
) u_tags (
  .clk(clk),
  .rst(rst),
  .end_valid(end_valid),
  .end_tag(end_tag),
  .pend_valid(pend_valid),
  .pend_tag(pend_tag),
  .slot_done_valid(slot_done_valid),
  .slot_done_tag(slot_done_tag)
);
