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

  // free pool, searched by t[3:0] class: the next class after the last offer
  // that holds a free tag, then the lowest free tag of that class, so that
  // consecutive hand-outs land on different banks
  wire [255:0] pool;
  wire [15:0] class_any;
  wire [15:0] class_after;
  wire [15:0] class_first;
  wire [255:0] column_first;
  wire [127:0] class_tag;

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

  function [3:0] encode16;
    input [15:0] one_hot;
    integer b;
    begin
      encode16 = 4'd0;
      for (b = 0; b < 16; b = b + 1)
        encode16 = encode16 | ({4{one_hot[b]}} & b[3:0]);
    end
  endfunction

  genvar g;
  genvar c;
  generate
    for (c = 0; c < 16; c = c + 1) begin : g_class
      localparam [3:0] CLASS = c;
      wire [15:0] column;

      for (g = 0; g < 16; g = g + 1) begin : g_member
        assign column[g] = pool[16*g + c];
      end

      assign class_any[c] = |column;
      assign class_after[c] = class_any[c] & (CLASS > offer_tag[3:0]);
      assign column_first[16*c +: 16] = first16(column);
      assign class_tag[8*c +: 8] = {8{class_first[c]}} & {encode16(column_first[16*c +: 16]), CLASS};
    end
  endgenerate

  // round robin over the classes, from the one after the last offer
  assign class_first = |class_after ? first16(class_after) : first16(class_any);

  wire found = |class_any;
  reg [7:0] found_tag;
  integer k;

  always @(*) begin
    found_tag = 8'd0;
    for (k = 0; k < 16; k = k + 1)
      found_tag = found_tag | class_tag[8*k +: 8];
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
          else if (claim & class_first[g % 16] & column_first[16 * (g % 16) + g / 16])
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

  // the search after reset starts at class 0
  always @(posedge clk) begin
    if (rst)
      offer_tag <= 8'd15;
    else if (take | ~offer_valid)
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
