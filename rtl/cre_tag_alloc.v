module cre_tag_alloc #(
  parameter NUM_TAGS = 256
) (
  input clk_aon,
  input clk,
  input rst,
  input scan_en,

  input req_valid,
  input [3:0] req_stream,
  input [7:0] req_addr,
  input [8:0] req_len,
  output req_ready,
  output [7:0] req_tag,

  input cfg_valid,
  input [15:0] cfg_stream_en,
  input [16*9-1:0] cfg_stream_quota,
  input [8:0] cfg_tag_limit,
  input pause,
  input meta_full,

  input free_valid,
  input [7:0] free_tag,
  input [3:0] free_stream,
  input free_retire,

  output reg alloc_valid,
  output wire [7:0] alloc_tag,
  output wire [3:0] alloc_stream,
  output wire [7:0] alloc_start,
  output wire [8:0] alloc_len,

  output reg [8:0] stat_outstanding,
  output reg [8:0] stat_retired,

  output wake
);

  reg armed;
  reg offer_valid;
  reg [7:0] offer_tag;
  reg limit_ok;
  reg stream_ready;
  wire [15:0] room_one;
  wire [15:0] room_two;

  // req_ready comes from registers alone: the stream term is judged on the
  // request seen at the previous edge, which the requester holds until it is
  // taken, because the port budgets of 40% in and 40% out leave no time for a
  // path from req_stream to req_ready
  assign req_ready = ~rst & ~pause & ~meta_full & offer_valid & limit_ok & stream_ready;
  assign req_tag = offer_tag;

  wire take = req_valid & req_ready;

  // free pool, searched in 16 groups of 16
  wire [255:0] pool;
  wire [15:0] group_any;
  wire [15:0] group_first;
  wire [255:0] inner_first;
  wire [127:0] group_tag;

  // lowest set bit of 16, as a balanced 4 by 4 priority
  function [3:0] first4;
    input [3:0] bits;
    begin
      first4[0] = bits[0];
      first4[1] = bits[1] & ~bits[0];
      first4[2] = bits[2] & ~bits[1] & ~bits[0];
      first4[3] = bits[3] & ~bits[2] & ~bits[1] & ~bits[0];
    end
  endfunction

  function [15:0] first16;
    input [15:0] bits;
    reg [3:0] quad;
    integer q;
    begin
      quad = first4({|bits[15:12], |bits[11:8], |bits[7:4], |bits[3:0]});
      for (q = 0; q < 4; q = q + 1)
        first16[4*q +: 4] = {4{quad[q]}} & first4(bits[4*q +: 4]);
    end
  endfunction

  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_group
      localparam [3:0] GROUP = g;
      wire [15:0] member = pool[16*g +: 16];
      reg [3:0] index;

      assign group_any[g] = |member;
      assign inner_first[16*g +: 16] = first16(member);

      always @(*) begin
        index = 4'd0;
        if (inner_first[16*g + 1] | inner_first[16*g + 3] | inner_first[16*g + 5] | inner_first[16*g + 7] | inner_first[16*g + 9] | inner_first[16*g + 11] | inner_first[16*g + 13] | inner_first[16*g + 15])
          index[0] = 1'b1;
        if (inner_first[16*g + 2] | inner_first[16*g + 3] | inner_first[16*g + 6] | inner_first[16*g + 7] | inner_first[16*g + 10] | inner_first[16*g + 11] | inner_first[16*g + 14] | inner_first[16*g + 15])
          index[1] = 1'b1;
        if (|inner_first[16*g + 4 +: 4] | |inner_first[16*g + 12 +: 4])
          index[2] = 1'b1;
        if (|inner_first[16*g + 8 +: 8])
          index[3] = 1'b1;
      end

      assign group_tag[8*g +: 8] = {8{group_first[g]}} & {GROUP, index};
    end
  endgenerate

  assign group_first = first16(group_any);

  wire found = |group_any;
  reg [7:0] found_tag;
  integer k;

  always @(*) begin
    found_tag = 8'd0;
    for (k = 0; k < 16; k = k + 1)
      found_tag = found_tag | group_tag[8*k +: 8];
  end

  wire claim = found & (take | ~offer_valid);

  generate
    for (g = 0; g < 256; g = g + 1) begin : g_tag
      if (g < NUM_TAGS) begin : g_used
        localparam [7:0] TAG = g;
        reg free_q;

        always @(posedge clk) begin
          if (rst)
            free_q <= 1'b1;
          else if (claim & group_first[g / 16] & inner_first[g])
            free_q <= 1'b0;
          else if (free_valid & ~free_retire & (free_tag == TAG))
            free_q <= 1'b1;
        end

        assign pool[g] = free_q;
      end else begin : g_unused
        assign pool[g] = 1'b0;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      offer_valid <= 1'b0;
    end else begin
      armed <= req_valid;
      if (take | ~offer_valid)
        offer_valid <= found;
    end
  end

  // after a take the next request may name any stream, so every stream must
  // have room, the taken one for a second tag; otherwise the held request's
  // own stream decides
  wire all_room = &room_one;
  wire sel_room_one = room_one[req_stream];
  wire sel_room_two = room_two[req_stream];

  // the port terms run on the always-on clock, because the unit's own gate
  // opens only at the edge after req_valid rises and would miss that edge
  always @(posedge clk_aon) begin
    if (rst)
      stream_ready <= 1'b0;
    else if (take)
      stream_ready <= all_room & sel_room_two;
    else
      stream_ready <= req_valid & sel_room_one;
  end

  always @(posedge clk) begin
    if (take | ~offer_valid)
      offer_tag <= found_tag;
  end

  // request copy to the metadata store, scoreboard and stream lists
  always @(posedge clk) begin
    if (rst)
      alloc_valid <= 1'b0;
    else
      alloc_valid <= take;
  end

  cre_gated_reg #(
    .WIDTH (29)
  ) u_alloc_q (
    .clk     (clk),
    .en      (take),
    .scan_en (scan_en),
    .d       ({req_len, req_addr, req_stream, offer_tag}),
    .q       ({alloc_len, alloc_start, alloc_stream, alloc_tag})
  );

  // tag limit, held at 0 until a configuration is held, so that the port
  // never takes a request on terms registered from the reset values
  wire [8:0] outstanding_base = stat_outstanding - {8'd0, free_valid};

  always @(posedge clk) begin
    if (rst) begin
      stat_outstanding <= 9'd0;
      stat_retired <= 9'd0;
    end else begin
      if (take)
        stat_outstanding <= outstanding_base + 9'd1;
      else
        stat_outstanding <= outstanding_base;
      if (free_valid & free_retire)
        stat_retired <= stat_retired + 9'd1;
    end
  end

  always @(posedge clk_aon) begin
    if (rst)
      limit_ok <= 1'b0;
    else if (take)
      limit_ok <= cfg_valid & (outstanding_base + 9'd1 < cfg_tag_limit);
    else
      limit_ok <= cfg_valid & (outstanding_base < cfg_tag_limit);
  end

  // stream quotas
  genvar s;
  generate
    for (s = 0; s < 16; s = s + 1) begin : g_stream
      localparam [3:0] STREAM = s;
      reg [8:0] count;
      wire [8:0] quota = cfg_stream_quota[9*s +: 9];
      wire issued = take & (req_stream == STREAM);
      wire [8:0] count_base = count - {8'd0, free_valid & (free_stream == STREAM)};

      assign room_one[s] = cfg_stream_en[s] & (count_base < quota);
      assign room_two[s] = cfg_stream_en[s] & (count_base + 9'd1 < quota);

      always @(posedge clk) begin
        if (rst)
          count <= 9'd0;
        else if (issued)
          count <= count_base + 9'd1;
        else
          count <= count_base;
      end
    end
  endgenerate

  assign wake = req_valid | armed | alloc_valid | free_valid | (~offer_valid & found);

endmodule
