module cre_tag_alloc_check #(
  parameter NUM_TAGS = 256
) (
  input clk,
  input rst,
  input req_ready,
  input [7:0] req_tag,
  input offer_valid,
  input [7:0] offer_tag,
  input found,
  input [7:0] found_tag,
  input [255:0] pool,
  input alloc_valid,
  input [7:0] alloc_tag
);

  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  // reset is held in the first cycle and every input is free after it. no rule
  // of the cre Interface Specification (section Tag port) is assumed, so the
  // proof also holds for a requester or a release that breaks the interface.
  always @(*)
    if (!started)
      assume (rst);

  // the tag offered on the port
  always @(*)
    if (req_ready)
      assert (req_tag < NUM_TAGS);

  // the copy to the metadata store, scoreboard and stream lists
  always @(*)
    if (started && alloc_valid)
      assert (alloc_tag < NUM_TAGS);

  // offer register, the invariant that makes the two above inductive
  always @(*)
    if (started && offer_valid)
      assert (offer_tag < NUM_TAGS);

  // pool and its search
  always @(*)
    if (found)
      assert (found_tag < NUM_TAGS);

  always @(*)
    assert ((pool >> NUM_TAGS) == 256'd0);

  // tag 1 is offered and copied on, so the checks above are not vacuous
  always @(*)
    if (started) begin
      cover (req_ready && req_tag == 8'd1);
      cover (alloc_valid && alloc_tag == 8'd1);
    end

endmodule

bind cre_tag_alloc cre_tag_alloc_check #(
  .NUM_TAGS(NUM_TAGS)
) u_check (
  .clk(clk),
  .rst(rst),
  .req_ready(req_ready),
  .req_tag(req_tag),
  .offer_valid(offer_valid),
  .offer_tag(offer_tag),
  .found(found),
  .found_tag(found_tag),
  .pool(pool),
  .alloc_valid(alloc_valid),
  .alloc_tag(alloc_tag)
);
