module cre_stream_lists_check #(
  parameter NUM_TAGS = 256
) (
  input         clk,
  input         rst,
  input         scan_en,
  input         alloc_valid,
  input [7:0]   alloc_tag,
  input         slot_done_valid,
  input [7:0]   slot_done_tag,
  input [15:0]  pop,
  input [15:0]  pop_ok,
  input [15:0]  append,
  input [7:0]   alloc_tail,
  input [15:0]  head_valid,
  input [15:0]  sec_valid,
  input [15:0]  third_valid,
  input [127:0] head_tag,
  input [127:0] sec_tag,
  input [127:0] third_tag,
  input [127:0] tail,
  input         refill_valid,
  input [7:0]   refill_index,
  input         rel_rd_valid,
  input [7:0]   rel_rd_tag,
  input [7:0]   links [0:NUM_TAGS-1]
);

  localparam [7:0] LAST_TAG = NUM_TAGS - 1;

  reg                started = 1'b0;
  reg [NUM_TAGS-1:0] written;

  wire link_write = alloc_valid && ((append & head_valid) != 16'd0);

  // links written since the last reset cycle
  always @(posedge clk)
    if (rst)
      written <= {NUM_TAGS{1'b0}};
    else if (link_write && alloc_tail < NUM_TAGS)
      written[alloc_tail] <= 1'b1;

  always @(posedge clk)
    started <= 1'b1;

  // reset in the first cycle, every other input free after it but for the rows below
  always @(*)
    if (!started)
      assume (rst);

  // scan_en held at 0, since with the test enable on a head loads alloc_tag in
  // cycles without alloc_valid, where its bound is not proved
  always @(*)
    assume (!scan_en);

  // tag allocator, proved by its own checker
  always @(*)
    if (started && alloc_valid)
      assume (alloc_tag < NUM_TAGS);

  // ends through the bank array, proved on the scoreboard and the bank array
  always @(*)
    if (started && slot_done_valid)
      assume (slot_done_tag < NUM_TAGS);

  // pops, proved on the release
  always @(*)
    if (started) begin
      assume ((pop & (pop - 16'd1)) == 16'd0);
      assume ((pop & ~(head_valid & pop_ok)) == 16'd0);
    end

  // a refill follows only a link written since reset; not proved, because it
  // needs every handed-out tag to be out of every list, a property of the engine
  always @(*)
    if (started && refill_valid && refill_index < NUM_TAGS)
      assume (written[refill_index]);

  // indexes of the per-tag arrays, in every cycle whose access takes effect
  always @(*)
    if (started) begin
      if (link_write)
        assert (alloc_tail < NUM_TAGS);
      if (refill_valid)
        assert (refill_index < NUM_TAGS);
      if (rel_rd_valid)
        assert (rel_rd_tag < NUM_TAGS);
    end

  // list positions and links, the invariants that make the rows above inductive
  genvar s;
  generate
    for (s = 0; s < 16; s = s + 1) begin : g_stream
      always @(*)
        if (started) begin
          if (head_valid[s]) begin
            assert (head_tag[8*s +: 8] < NUM_TAGS);
            assert (tail[8*s +: 8] < NUM_TAGS);
          end
          if (sec_valid[s])
            assert (sec_tag[8*s +: 8] < NUM_TAGS);
          if (third_valid[s])
            assert (third_tag[8*s +: 8] < NUM_TAGS);
        end
    end
  endgenerate

  genvar t;
  generate
    for (t = 0; t < NUM_TAGS; t = t + 1) begin : g_link
      always @(*)
        if (started && written[t])
          assert (links[t] < NUM_TAGS);
    end
  endgenerate

  // the last tag reaches a refill, so the checks above are not vacuous
  always @(*)
    if (started)
      cover (rel_rd_valid && rel_rd_tag == LAST_TAG);

endmodule

bind cre_stream_lists cre_stream_lists_check #(
  .NUM_TAGS(NUM_TAGS)
) u_check (
  .clk(clk),
  .rst(rst),
  .scan_en(scan_en),
  .alloc_valid(alloc_valid),
  .alloc_tag(alloc_tag),
  .slot_done_valid(slot_done_valid),
  .slot_done_tag(slot_done_tag),
  .pop(pop),
  .pop_ok(pop_ok),
  .append(append),
  .alloc_tail(alloc_tail),
  .head_valid(head_valid),
  .sec_valid(sec_valid),
  .third_valid(third_valid),
  .head_tag(head_tag),
  .sec_tag(sec_tag),
  .third_tag(third_tag),
  .tail(tail),
  .refill_valid(refill_valid),
  .refill_index(refill_index),
  .rel_rd_valid(rel_rd_valid),
  .rel_rd_tag(rel_rd_tag),
  .links(next_tag)
);
