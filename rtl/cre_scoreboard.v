module cre_scoreboard #(
  parameter NUM_TAGS = 256
) (
  input clk,
  input rst,
  input scan_en,

  input cpl_q_valid,
  input cpl_q_sop,
  input cpl_q_eop,
  input [7:0] cpl_q_tag,
  input [2:0] cpl_q_status,
  input [11:0] cpl_q_byte_count,
  input [6:0] cpl_q_lower_addr,
  input [9:0] cpl_q_length,
  input ing_first,
  input [7:0] ing_rd_start,

  input alloc_valid,
  input [7:0] alloc_tag,
  input [7:0] alloc_start,
  input [8:0] alloc_len,

  input [15:0] cfg_timeout_tick,

  output reg sb_beat_valid,
  output reg [7:0] sb_beat_tag,
  output reg [1:0] sb_beat_shift,
  output reg [3:0] sb_beat_bank,
  output reg [2:0] sb_beat_span,

  output reg end_valid,
  output reg [7:0] end_tag,
  output reg end_err,
  output reg end_retire,

  output reg ev_unexpected,
  output reg ev_malformed,
  output reg ev_errstatus,
  output reg ev_timeout,

  output wake
);

  localparam [1:0] CLASS_GOOD = 2'd0;
  localparam [1:0] CLASS_MALFORMED = 2'd1;
  localparam [1:0] CLASS_ERROR = 2'd2;
  localparam [1:0] CLASS_UNEXPECTED = 2'd3;
  localparam integer LAST = NUM_TAGS - 1;
  localparam [7:0] LAST_TAG = LAST[7:0];

  wire [NUM_TAGS-1:0] live;
  wire [9*NUM_TAGS-1:0] remaining;
  wire [2*NUM_TAGS-1:0] block;
  wire [NUM_TAGS-1:0] expired;

  wire write_en;
  wire [7:0] write_tag;
  wire write_live;
  wire [8:0] write_remaining;
  wire [1:0] write_block;
  wire take;
  reg [7:0] cand_tag;
  reg tick;

  // per-tag state
  genvar t;
  generate
    for (t = 0; t < NUM_TAGS; t = t + 1) begin : g_tag
      localparam [7:0] TAG = t;
      reg live_q;
      reg [8:0] remaining_q;
      reg [1:0] block_q;
      reg [1:0] age_q;
      wire alloc_hit = alloc_valid & (alloc_tag == TAG);
      wire write_hit = write_en & (write_tag == TAG);
      wire kill_hit = take & (cand_tag == TAG);

      always @(posedge clk) begin
        if (rst)
          live_q <= 1'b0;
        else if (alloc_hit)
          live_q <= 1'b1;
        else if (write_hit)
          live_q <= write_live;
        else if (kill_hit)
          live_q <= 1'b0;
      end

      always @(posedge clk) begin
        if (alloc_hit) begin
          remaining_q <= alloc_len;
          block_q <= alloc_start[7:6];
        end else if (write_hit) begin
          remaining_q <= write_remaining;
          block_q <= write_block;
        end
      end

      always @(posedge clk) begin
        if (alloc_hit | write_hit)
          age_q <= 2'd0;
        else if (tick & live_q & (age_q != 2'd3))
          age_q <= age_q + 2'd1;
      end

      assign live[t] = live_q;
      assign remaining[9*t +: 9] = remaining_q;
      assign block[2*t +: 2] = block_q;
      assign expired[t] = live_q & (age_q == 2'd3);
    end
  endgenerate

  // stage 1: state lookup by the registered tag
  wire [11:0] look_node [0:510];
  wire expire_node [0:510];
  reg [7:0] scan_tag;

  genvar n;
  genvar d;
  genvar p;
  generate
    for (n = 0; n < 256; n = n + 1) begin : g_leaf
      if (n < NUM_TAGS) begin : g_used
        assign look_node[255 + n] = {live[n], block[2*n +: 2], remaining[9*n +: 9]};
        assign expire_node[255 + n] = expired[n];
      end else begin : g_unused
        assign look_node[255 + n] = 12'd0;
        assign expire_node[255 + n] = 1'b0;
      end
    end
    for (d = 0; d < 8; d = d + 1) begin : g_level
      for (p = 0; p < (1 << d); p = p + 1) begin : g_node
        assign look_node[(1 << d) - 1 + p] = cpl_q_tag[7 - d] ? look_node[(2 << d) + 2 * p] : look_node[(2 << d) - 1 + 2 * p];
        assign expire_node[(1 << d) - 1 + p] = scan_tag[7 - d] ? expire_node[(2 << d) + 2 * p] : expire_node[(2 << d) - 1 + 2 * p];
      end
    end
  endgenerate

  // stage 1: header checks that need no state
  wire [13:0] length_bytes = (cpl_q_length == 10'd0) ? 14'd4096 : {2'd0, cpl_q_length, 2'b00};
  wire [13:0] count_bytes = (cpl_q_byte_count == 12'd0) ? 14'd4096 : {2'd0, cpl_q_byte_count};
  wire [13:0] slack = length_bytes - count_bytes;
  wire [13:0] slack_negated = count_bytes - length_bytes;
  wire [9:0] length_less = cpl_q_length - 10'd1;

  reg s1_valid;
  reg s1_sop;
  reg s1_eop;
  reg [7:0] s1_tag;
  reg s1_success;
  reg s1_error_status;
  reg [6:0] s1_lower_addr;
  reg s1_count_high_zero;
  reg [8:0] s1_count;
  reg [7:0] s1_count_less;
  reg s1_slack_negative;
  reg s1_slack_large;
  reg [2:0] s1_slack;
  reg [8:0] s1_slack_negated;
  reg [3:0] s1_length_gap;
  reg [5:0] s1_length_low;
  reg s1_one_beat;
  reg s1_two_beats;
  reg [5:0] s1_beats_after;
  reg s1_live;
  reg [8:0] s1_remaining;
  reg [1:0] s1_block;
  reg s1_hit;

  always @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= cpl_q_valid;
  end

  always @(posedge clk) begin
    s1_sop <= cpl_q_sop;
    s1_eop <= cpl_q_eop;
    s1_tag <= cpl_q_tag;
    s1_success <= cpl_q_status == 3'b000;
    // reserved status values are taken as Unsupported Request; 010 is not reserved
    s1_error_status <= (cpl_q_status != 3'b000) & (cpl_q_status != 3'b010);
    s1_lower_addr <= cpl_q_lower_addr;
    s1_count_high_zero <= cpl_q_byte_count[11:9] == 3'd0;
    s1_count <= cpl_q_byte_count[8:0];
    s1_count_less <= cpl_q_byte_count[7:0] - 8'd1;
    s1_slack_negative <= slack[13];
    s1_slack_large <= ~slack[13] & (slack > 14'd6);
    s1_slack <= slack[2:0];
    s1_slack_negated <= slack_negated[8:0];
    s1_length_gap <= 4'd0 - cpl_q_length[3:0];
    s1_length_low <= cpl_q_length[5:0];
    s1_one_beat <= length_less[9:4] == 6'd0;
    s1_two_beats <= length_less[9:4] == 6'd1;
    s1_beats_after <= length_less[9:4];
    s1_live <= look_node[0][11];
    s1_block <= look_node[0][10:9];
    s1_remaining <= look_node[0][8:0];
    s1_hit <= cpl_q_valid & cpl_q_sop & write_en & (cpl_q_tag == write_tag);
  end

  // stage 2: forwarding from the previous write
  reg fwd_valid;
  reg [7:0] fwd_tag;
  reg fwd_live;
  reg [8:0] fwd_remaining;
  reg [1:0] fwd_block;

  wire live_now = s1_hit ? fwd_live : s1_live;
  wire [8:0] remaining_now = s1_hit ? fwd_remaining : s1_remaining;
  wire [1:0] block_now = s1_hit ? fwd_block : s1_block;

  // stage 2: place, compare, subtract, zero detect
  wire [7:0] place = ing_first ? ing_rd_start : {block_now, 6'd0};
  wire address_ok = s1_lower_addr == place[6:0];
  wire count_ok = s1_count_high_zero & (s1_count == remaining_now);
  wire [2:0] place_dword = {1'b0, place[1:0]};
  wire reaches_end = ~s1_slack_negative & (s1_slack_large | (s1_slack >= place_dword));
  wire tail_length_ok = ~s1_slack_large & (s1_slack <= place_dword + 3'd3);
  wire block_length_ok = place[5:2] == s1_length_gap;
  wire last_now = reaches_end;
  wire length_ok = last_now ? tail_length_ok : block_length_ok;
  wire header_ok = s1_success & count_ok & address_ok & length_ok;
  wire [8:0] remaining_next = s1_slack_negated + {7'd0, place[1:0]};
  wire [5:0] end_dword = place[7:2] + s1_length_low;
  wire [1:0] block_next = end_dword[5:4];
  wire [7:0] end_byte = place + s1_count_less;
  wire [3:0] end_granule = last_now ? end_byte[7:4] : {block_next - 2'd1, 2'b11};

  reg [1:0] class_sop;
  always @(*) begin
    if (!live_now)
      class_sop = CLASS_UNEXPECTED;
    else if (s1_error_status)
      class_sop = CLASS_ERROR;
    else if (header_ok)
      class_sop = CLASS_GOOD;
    else
      class_sop = CLASS_MALFORMED;
  end

  // open completion
  reg ctx_open;
  wire [7:0] ctx_tag;
  wire [1:0] ctx_class;
  wire ctx_live;
  wire ctx_last;
  wire [8:0] ctx_remaining;
  wire [1:0] ctx_block;
  wire [1:0] ctx_shift;
  reg [3:0] ctx_granule;
  wire [3:0] ctx_end_granule;
  reg [5:0] ctx_beats;
  reg ctx_final;

  wire beat_sop = s1_valid & s1_sop;
  wire beat_more = s1_valid & ~s1_sop & ctx_open;
  wire beat_active = beat_sop | beat_more;
  wire final_expected = s1_sop ? s1_one_beat : ctx_final;
  wire closing = beat_active & (s1_eop | final_expected);
  wire beat_count_bad = s1_eop ^ final_expected;
  wire [1:0] beat_class = s1_sop ? class_sop : ctx_class;
  wire beat_good = beat_class == CLASS_GOOD;
  wire beat_last = s1_sop ? last_now : ctx_last;
  wire beat_live = s1_sop ? live_now : ctx_live;
  wire [7:0] beat_tag = s1_sop ? s1_tag : ctx_tag;
  wire [3:0] beat_granule = s1_sop ? place[7:4] : ctx_granule;
  wire [3:0] beat_end_granule = s1_sop ? end_granule : ctx_end_granule;
  wire [3:0] beat_span = beat_end_granule - beat_granule;
  wire complete_ok = beat_good & ~beat_count_bad;
  wire retire_now = (beat_class == CLASS_MALFORMED) | (beat_good & beat_count_bad);
  wire ended_now = closing & beat_live & ~(complete_ok & ~beat_last);

  // scoreboard write at the closing beat
  assign write_en = closing & beat_live;
  assign write_tag = beat_tag;
  assign write_live = complete_ok & ~beat_last;
  assign write_remaining = s1_sop ? remaining_next : ctx_remaining;
  assign write_block = s1_sop ? block_next : ctx_block;

  always @(posedge clk) begin
    if (rst)
      fwd_valid <= 1'b0;
    else
      fwd_valid <= write_en;
  end

  always @(posedge clk) begin
    fwd_tag <= write_tag;
    fwd_live <= write_live;
    fwd_remaining <= write_remaining;
    fwd_block <= write_block;
  end

  always @(posedge clk) begin
    if (rst)
      ctx_open <= 1'b0;
    else if (beat_active)
      ctx_open <= ~closing;
  end

  // the read's context, loaded with its first beat
  cre_gated_reg #(
    .WIDTH (29)
  ) u_ctx (
    .clk     (clk),
    .en      (beat_sop),
    .scan_en (scan_en),
    .d       ({end_granule, place[3:2], block_next, remaining_next, last_now, live_now, class_sop, s1_tag}),
    .q       ({ctx_end_granule, ctx_shift, ctx_block, ctx_remaining, ctx_last, ctx_live, ctx_class, ctx_tag})
  );

  always @(posedge clk) begin
    if (beat_sop) begin
      ctx_granule <= place[7:4] + 4'd4;
      ctx_beats <= s1_beats_after;
      ctx_final <= s1_two_beats;
    end else if (beat_more) begin
      ctx_granule <= ctx_granule + 4'd4;
      ctx_beats <= ctx_beats - 6'd1;
      ctx_final <= ctx_beats == 6'd2;
    end
  end

  // beat to the realignment stage
  always @(posedge clk) begin
    if (rst)
      sb_beat_valid <= 1'b0;
    else
      sb_beat_valid <= beat_active & complete_ok;
  end

  always @(posedge clk) begin
    sb_beat_tag <= beat_tag;
    sb_beat_shift <= s1_sop ? place[3:2] : ctx_shift;
    sb_beat_bank <= beat_granule + beat_tag[3:0];
    sb_beat_span <= closing ? beat_span[2:0] : 3'd3;
  end

  // completion timeout
  reg [15:0] tick_count;
  reg cand_valid;
  reg any_live;

  // count up from the last tick and compare, so that a new interval takes
  // effect at once instead of after the old one has run out
  wire tick_due = tick_count >= cfg_timeout_tick;

  always @(posedge clk) begin
    if (rst) begin
      tick_count <= 16'd1;
      tick <= 1'b0;
    end else begin
      tick <= tick_due & (cfg_timeout_tick != 16'd0);
      if (tick_due)
        tick_count <= 16'd1;
      else
        tick_count <= tick_count + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (rst)
      any_live <= 1'b0;
    else
      any_live <= |live;
  end

  wire cand_blocked = (cpl_q_valid & cpl_q_sop & (cpl_q_tag == cand_tag)) | (s1_valid & s1_sop & (s1_tag == cand_tag)) | (ctx_open & (ctx_tag == cand_tag)) | (fwd_valid & (fwd_tag == cand_tag));

  // a timed-out tag takes the end slot only when no completion ends in it
  assign take = cand_valid & ~cand_blocked & ~ended_now;

  always @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
      scan_tag <= 8'd0;
    end else if (!cand_valid) begin
      cand_valid <= expire_node[0];
      cand_tag <= scan_tag;
      scan_tag <= (scan_tag == LAST_TAG) ? 8'd0 : scan_tag + 8'd1;
    end else if (take | cand_blocked) begin
      cand_valid <= 1'b0;
    end
  end

  // end of a read, stage 3 then stage 4
  reg sb_end_valid;
  reg [7:0] sb_end_tag;
  reg sb_end_err;
  reg sb_end_retire;

  always @(posedge clk) begin
    if (rst) begin
      sb_end_valid <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      sb_end_valid <= ended_now | take;
      end_valid <= sb_end_valid;
    end
  end

  always @(posedge clk) begin
    sb_end_tag <= ended_now ? beat_tag : cand_tag;
    sb_end_err <= ended_now ? ~complete_ok : 1'b1;
    sb_end_retire <= ended_now ? retire_now : 1'b1;
    end_tag <= sb_end_tag;
    end_err <= sb_end_err;
    end_retire <= sb_end_retire;
  end

  // event pulses
  always @(posedge clk) begin
    if (rst) begin
      ev_unexpected <= 1'b0;
      ev_malformed <= 1'b0;
      ev_errstatus <= 1'b0;
      ev_timeout <= 1'b0;
    end else begin
      ev_unexpected <= closing & (beat_class == CLASS_UNEXPECTED);
      ev_malformed <= closing & beat_live & retire_now;
      ev_errstatus <= closing & (beat_class == CLASS_ERROR);
      ev_timeout <= take;
    end
  end

  assign wake = cpl_q_valid | s1_valid | fwd_valid | sb_beat_valid | sb_end_valid | end_valid | cand_valid | any_live | alloc_valid;

endmodule
