module cre_regs #(
  parameter NUM_TAGS = 256
) (
  input  wire         clk_fab,
  input  wire         fab_rst,
  input  wire         scan_en,
  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output reg  [31:0]  ahb_hrdata,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,

  input  wire         clk_eng,
  input  wire         rst,
  input  wire         ev_unexpected,
  input  wire         ev_malformed,
  input  wire         ev_errstatus,
  input  wire         ev_timeout,
  input  wire [8:0]   stat_outstanding,
  input  wire [8:0]   stat_retired,
  output wire         cfg_valid,
  output wire [15:0]  cfg_stream_en,
  output wire [143:0] cfg_stream_quota,
  output wire [8:0]   cfg_tag_limit,
  output wire [15:0]  cfg_timeout_tick
);

  localparam [8:0] TAGS = NUM_TAGS[8:0];

  integer s;

  // ahb address phase
  wire access;

  reg       dp_read_q;
  reg       dp_write_q;
  reg [9:0] dp_word_q;

  assign access = ahb_hsel & ahb_hready & ahb_htrans[1];

  always @(posedge clk_fab) begin
    if (fab_rst) begin
      dp_read_q <= 1'b0;
      dp_write_q <= 1'b0;
      dp_word_q <= 10'd0;
    end else if (ahb_hready) begin
      dp_read_q <= access & ~ahb_hwrite;
      dp_write_q <= access & ahb_hwrite;
      if (access) begin
        dp_word_q <= ahb_haddr[11:2];
      end
    end
  end

  // decode of the data phase address
  wire        sel_tag_limit;
  wire        sel_timeout;
  wire        sel_counter;
  wire        sel_stream;
  wire        wr_tag_limit;
  wire        wr_timeout;
  wire [15:0] wr_stream;
  wire [3:0]  wr_clear;
  wire        wr_config;

  assign sel_tag_limit = dp_word_q == 10'h001;
  assign sel_timeout = dp_word_q == 10'h002;
  assign sel_counter = dp_word_q[9:2] == 8'h01;
  assign sel_stream = dp_word_q[9:4] == 6'h01;
  assign wr_tag_limit = dp_write_q & sel_tag_limit;
  assign wr_timeout = dp_write_q & sel_timeout;

  genvar g;

  generate
    for (g = 0; g < 16; g = g + 1) begin : g_wr_stream
      assign wr_stream[g] = dp_write_q & sel_stream & (dp_word_q[3:0] == g);
    end
    for (g = 0; g < 4; g = g + 1) begin : g_wr_clear
      assign wr_clear[g] = dp_write_q & sel_counter & (dp_word_q[1:0] == g);
    end
  endgenerate

  assign wr_config = wr_tag_limit | wr_timeout | (|wr_stream);

  // fab side configuration registers
  reg [8:0]   tag_limit_q;
  wire [15:0] timeout_q;
  reg [15:0]  stream_en_q;
  reg [143:0] stream_quota_q;

  // gated groups of the fabric side take the bus reset into their enables
  cre_gated_reg #(
    .WIDTH (16)
  ) u_timeout_q (
    .clk     (clk_fab),
    .en      (fab_rst | wr_timeout),
    .scan_en (scan_en),
    .d       (fab_rst ? 16'hffff : ahb_hwdata[15:0]),
    .q       (timeout_q)
  );

  always @(posedge clk_fab) begin
    if (fab_rst) begin
      tag_limit_q <= TAGS;
      stream_en_q <= 16'hffff;
      stream_quota_q <= {16{TAGS}};
    end else begin
      if (wr_tag_limit) begin
        tag_limit_q <= ahb_hwdata[8:0];
      end
      for (s = 0; s < 16; s = s + 1) begin
        if (wr_stream[s]) begin
          stream_en_q[s] <= ahb_hwdata[0];
          stream_quota_q[9*s +: 9] <= ahb_hwdata[16:8];
        end
      end
    end
  end

  // four-phase handshake, fab side: rounds run back to back
  wire ack_sync;
  wire launch;
  wire done;

  reg       req_q;
  reg       ack_q;
  reg       send_pend_q;
  reg [3:0] clear_pend_q;
  reg [3:0] after_reset_q;

  // no round starts during a fabric reset or in the nine cycles after it: the engine can take the round that
  // the reset cut, and acknowledge it, until (S + 2) cycles of the slowest eng_clk and a rate switch's eng_clk
  // gap after the reset's first edge, 25 ns, and that acknowledge must not end the next round
  assign launch = ~req_q & ~ack_sync & ~fab_rst & (after_reset_q == 4'd0);
  assign done = req_q & ack_sync;

  cre_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ack_sync (
    .clk (clk_fab),
    .d   (ack_q),
    .q   (ack_sync)
  );

  always @(posedge clk_fab) begin
    if (fab_rst) begin
      after_reset_q <= 4'd9;
      req_q <= 1'b0;
      send_pend_q <= 1'b0;
      clear_pend_q <= 4'd0;
    end else begin
      if (after_reset_q != 4'd0) begin
        after_reset_q <= after_reset_q - 4'd1;
      end
      req_q <= launch | (req_q & ~done);
      send_pend_q <= (send_pend_q & ~launch) | wr_config;
      clear_pend_q <= (clear_pend_q & ~{4{launch}}) | wr_clear;
    end
  end

  // held data: no reset, and no load during a fabric reset, so that the reset never changes it under a capture
  wire         hold_apply_q;
  wire [3:0]   hold_clear_q;
  wire [8:0]   hold_tag_limit_q;
  wire [15:0]  hold_timeout_q;
  wire [15:0]  hold_stream_en_q;
  wire [143:0] hold_stream_quota_q;

  cre_gated_reg #(
    .WIDTH (190)
  ) u_hold_q (
    .clk     (clk_fab),
    .en      (launch),
    .scan_en (scan_en),
    .d       ({stream_quota_q, stream_en_q, timeout_q, tag_limit_q, clear_pend_q, send_pend_q}),
    .q       ({hold_stream_quota_q, hold_stream_en_q, hold_timeout_q, hold_tag_limit_q, hold_clear_q, hold_apply_q})
  );

  // four-phase handshake, engine side
  wire req_sync;
  wire capture;
  wire apply;

  cre_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_req_sync (
    .clk (clk_eng),
    .d   (req_q),
    .q   (req_sync)
  );

  reg primed_q;

  // the first round after a reset may hold data loaded before a write made
  // during the reset, so it is acknowledged and not applied
  assign capture = req_sync & ~ack_q & ~rst;
  assign apply = capture & primed_q & (hold_apply_q | ~cfg_valid);

  always @(posedge clk_eng) begin
    ack_q <= req_sync & ~rst;
  end

  always @(posedge clk_eng) begin
    if (rst) begin
      primed_q <= 1'b0;
    end else if (capture) begin
      primed_q <= 1'b1;
    end
  end

  // engine configuration, taken from the held data; gated groups of the engine side take the engine reset
  cre_gated_reg #(
    .WIDTH (186)
  ) u_cfg_q (
    .clk     (clk_eng),
    .en      (rst | apply),
    .scan_en (scan_en),
    .d       (rst ? {{16{TAGS}}, 16'hffff, 16'hffff, TAGS, 1'b0} : {hold_stream_quota_q, hold_stream_en_q, hold_timeout_q, hold_tag_limit_q, 1'b1}),
    .q       ({cfg_stream_quota, cfg_stream_en, cfg_timeout_tick, cfg_tag_limit, cfg_valid})
  );

  // event counters, saturating
  wire [3:0] event_in;
  wire [3:0] counter_clear;

  wire [63:0] count_q;
  wire [63:0] snap_count_q;
  wire [8:0]  snap_outstanding_q;
  wire [8:0]  snap_retired_q;
  wire [63:0] copy_count_q;
  wire [8:0]  copy_outstanding_q;
  wire [8:0]  copy_retired_q;
  wire [63:0] snap_count_next;

  assign event_in = {ev_timeout, ev_errstatus, ev_malformed, ev_unexpected};
  assign counter_clear = hold_clear_q & {4{capture}};

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_counter
      wire [15:0] count = count_q[16*c +: 16];
      wire        count_clear = rst | counter_clear[c];
      wire        copy_clear = fab_rst | wr_clear[c];

      cre_gated_reg #(
        .WIDTH (16)
      ) u_count_q (
        .clk     (clk_eng),
        .en      (count_clear | (event_in[c] & (count != 16'hffff))),
        .scan_en (scan_en),
        .d       (count_clear ? 16'd0 : count + 16'd1),
        .q       (count_q[16*c +: 16])
      );

      assign snap_count_next[16*c +: 16] = counter_clear[c] ? 16'd0 : count;

      // a snapshot taken before a pending clear reached the engine is not used
      cre_gated_reg #(
        .WIDTH (16)
      ) u_copy_count_q (
        .clk     (clk_fab),
        .en      (copy_clear | (done & ~clear_pend_q[c])),
        .scan_en (scan_en),
        .d       (copy_clear ? 16'd0 : snap_count_q[16*c +: 16]),
        .q       (copy_count_q[16*c +: 16])
      );
    end
  endgenerate

  // snapshot returned with the acknowledge, held until the next capture
  cre_gated_reg #(
    .WIDTH (82)
  ) u_snap_q (
    .clk     (clk_eng),
    .en      (capture),
    .scan_en (scan_en),
    .d       ({stat_retired, stat_outstanding, snap_count_next}),
    .q       ({snap_retired_q, snap_outstanding_q, snap_count_q})
  );

  // fab copies of the status
  cre_gated_reg #(
    .WIDTH (18)
  ) u_copy_status_q (
    .clk     (clk_fab),
    .en      (fab_rst | done),
    .scan_en (scan_en),
    .d       (fab_rst ? 18'd0 : {snap_retired_q, snap_outstanding_q}),
    .q       ({copy_retired_q, copy_outstanding_q})
  );

  // read data, data phase
  always @(*) begin
    ahb_hrdata = 32'd0;
    if (dp_read_q) begin
      if (dp_word_q == 10'h000) begin
        ahb_hrdata[8:0] = TAGS;
      end
      if (sel_tag_limit) begin
        ahb_hrdata[8:0] = tag_limit_q;
      end
      if (sel_timeout) begin
        ahb_hrdata[15:0] = timeout_q;
      end
      if (dp_word_q == 10'h003) begin
        ahb_hrdata[8:0] = copy_outstanding_q;
        ahb_hrdata[24:16] = copy_retired_q;
      end
      if (sel_counter) begin
        ahb_hrdata[15:0] = copy_count_q[16*dp_word_q[1:0] +: 16];
      end
      if (sel_stream) begin
        ahb_hrdata[0] = stream_en_q[dp_word_q[3:0]];
        ahb_hrdata[16:8] = stream_quota_q[9*dp_word_q[3:0] +: 9];
      end
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

endmodule
