module cre_ingress #(
  parameter NUM_TAGS = 256
) (
  input clk_aon,
  input clk,
  input rst,
  input scan_en,

  input cpl_valid,
  input cpl_sop,
  input cpl_eop,
  input [95:0] cpl_hdr,
  input [511:0] cpl_data,

  input alloc_valid,
  input [7:0] alloc_tag,

  output reg cpl_q_valid,
  output reg cpl_q_sop,
  output reg cpl_q_eop,
  output wire [7:0] cpl_q_tag,
  output wire [2:0] cpl_q_status,
  output wire [11:0] cpl_q_byte_count,
  output wire [6:0] cpl_q_lower_addr,
  output wire [9:0] cpl_q_length,

  output ing_rd_valid,
  output [7:0] ing_rd_tag,
  output reg ing_first,

  input sb_beat_valid,
  input [7:0] sb_beat_tag,
  input [1:0] sb_beat_shift,
  input [3:0] sb_beat_bank,
  input [2:0] sb_beat_span,

  output reg [15:0] bw_valid,
  output reg [16*8-1:0] bw_addr,
  output reg [16*128-1:0] bw_data,

  output wake
);

  // stage 0: input registers on the always-on clock
  always @(posedge clk_aon) begin
    if (rst)
      cpl_q_valid <= 1'b0;
    else
      cpl_q_valid <= cpl_valid;
  end

  always @(posedge clk_aon) begin
    cpl_q_sop <= cpl_sop;
    cpl_q_eop <= cpl_eop;
  end

  // header and payload load only with a beat, behind leaf gates along the west pins
  wire [511:0] data0;

  cre_gated_reg #(
    .WIDTH (552)
  ) u_beat_q (
    .clk     (clk_aon),
    .en      (cpl_valid),
    .scan_en (scan_en),
    .d       ({cpl_data, cpl_hdr[79:72], cpl_hdr[70:64], cpl_hdr[47:45], cpl_hdr[43:32], cpl_hdr[9:0]}),
    .q       ({data0, cpl_q_tag, cpl_q_lower_addr, cpl_q_status, cpl_q_byte_count, cpl_q_length})
  );

  // stage 1: metadata read for the first completion of a tag
  wire [NUM_TAGS-1:0] started;
  wire started_node [0:510];

  // a tag counts as started only once a completion of it reaches its closing
  // beat (cpl_eop, or the last beat by Length, as the scoreboard closes it), so
  // that a completion cut by the next cpl_sop leaves the tag as it was. A
  // hand-out of the open completion's tag disarms it: that completion belongs
  // to no read, and its close must not mark the new one started
  reg open_q;
  reg open_armed;
  reg [7:0] open_tag;
  reg [5:0] open_beats;
  wire [9:0] length_less = cpl_q_length - 10'd1;
  wire first_last = cpl_q_sop & (length_less[9:4] == 6'd0);
  wire more_last = ~cpl_q_sop & (open_beats == 6'd1);
  wire closing = cpl_q_valid & (cpl_q_sop | open_q) & (cpl_q_eop | first_last | more_last);
  wire close_beat = closing & (cpl_q_sop | open_armed);
  wire [7:0] close_tag = cpl_q_sop ? cpl_q_tag : open_tag;

  always @(posedge clk) begin
    if (rst)
      open_q <= 1'b0;
    else if (cpl_q_valid & (cpl_q_sop | open_q))
      open_q <= ~closing;
  end

  always @(posedge clk) begin
    if (cpl_q_valid & cpl_q_sop) begin
      open_tag <= cpl_q_tag;
      open_beats <= length_less[9:4];
      open_armed <= ~(alloc_valid & (alloc_tag == cpl_q_tag));
    end else begin
      if (cpl_q_valid & open_q)
        open_beats <= open_beats - 6'd1;
      if (alloc_valid & (alloc_tag == open_tag))
        open_armed <= 1'b0;
    end
  end

  genvar t;
  generate
    for (t = 0; t < NUM_TAGS; t = t + 1) begin : g_tag
      localparam [7:0] TAG = t;
      reg started_q;

      always @(posedge clk) begin
        if (rst)
          started_q <= 1'b1;
        else if (alloc_valid & (alloc_tag == TAG))
          started_q <= 1'b0;
        else if (close_beat & (close_tag == TAG))
          started_q <= 1'b1;
      end

      assign started[t] = started_q;
    end
  endgenerate

  genvar n;
  genvar d;
  genvar p;
  generate
    for (n = 0; n < 256; n = n + 1) begin : g_leaf
      if (n < NUM_TAGS) begin : g_used
        assign started_node[255 + n] = started[n];
      end else begin : g_unused
        assign started_node[255 + n] = 1'b1;
      end
    end
    for (d = 0; d < 8; d = d + 1) begin : g_level
      for (p = 0; p < (1 << d); p = p + 1) begin : g_node
        assign started_node[(1 << d) - 1 + p] = cpl_q_tag[7 - d] ? started_node[(2 << d) + 2 * p] : started_node[(2 << d) - 1 + 2 * p];
      end
    end
  endgenerate

  assign ing_rd_valid = cpl_q_valid & cpl_q_sop & ~started_node[0];
  assign ing_rd_tag = cpl_q_tag;

  // stages 1 and 2: payload waits for the scoreboard
  reg s1_valid;
  reg [511:0] data1;
  reg [511:0] data2;

  always @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= cpl_q_valid;
  end

  always @(posedge clk) begin
    ing_first <= ~started_node[0];
    data1 <= data0;
    data2 <= data1;
  end

  // stage 3: realign to granules and merge the held partial granule
  wire [95:0] held;
  reg [95:0] held_mask;

  always @(*) begin
    case (sb_beat_shift)
      2'd0: held_mask = 96'd0;
      2'd1: held_mask = {64'd0, {32{1'b1}}};
      2'd2: held_mask = {32'd0, {64{1'b1}}};
      default: held_mask = {96{1'b1}};
    endcase
  end

  wire [639:0] shifted = {128'd0, data2} << {sb_beat_shift, 5'b00000};
  wire [639:0] aligned = shifted | {544'd0, held & held_mask};

  cre_gated_reg #(
    .WIDTH (96)
  ) u_held (
    .clk     (clk),
    .en      (sb_beat_valid),
    .scan_en (scan_en),
    .d       (aligned[607:512]),
    .q       (held)
  );

  // stage 3: steer granule m to bank (first bank + m) mod 16
  genvar b;
  generate
    for (b = 0; b < 16; b = b + 1) begin : g_bank
      localparam [3:0] BANK = b;
      wire [3:0] slot = BANK - sb_beat_bank;
      reg [127:0] granule;

      always @(*) begin
        case (slot[2:0])
          3'd0: granule = aligned[127:0];
          3'd1: granule = aligned[255:128];
          3'd2: granule = aligned[383:256];
          3'd3: granule = aligned[511:384];
          default: granule = aligned[639:512];
        endcase
      end

      always @(posedge clk) begin
        if (rst)
          bw_valid[b] <= 1'b0;
        else
          bw_valid[b] <= sb_beat_valid & (slot <= {1'b0, sb_beat_span});
      end

      always @(posedge clk) begin
        bw_addr[8*b +: 8] <= sb_beat_tag;
        bw_data[128*b +: 128] <= granule;
      end
    end
  endgenerate

  assign wake = cpl_valid | cpl_q_valid | s1_valid | sb_beat_valid | alloc_valid;

endmodule
