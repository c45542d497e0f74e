module cre #(
  parameter NUM_TAGS = 192
) (
  input  wire         lnk5_clk,
  input  wire         lnk4_clk,
  input  wire         rate_sel,
  input  wire         eng_rst_n,
  input  wire         pause_req,
  output reg          pause_ack,

  input  wire         cpl_valid,
  input  wire         cpl_sop,
  input  wire         cpl_eop,
  input  wire [95:0]  cpl_hdr,
  input  wire [511:0] cpl_data,

  input  wire         req_valid,
  input  wire [3:0]   req_stream,
  input  wire [7:0]   req_addr,
  input  wire [8:0]   req_len,
  output wire         req_ready,
  output wire [7:0]   req_tag,

  input  wire         rel_ready,
  output wire         rel_valid,
  output wire [511:0] rel_data,
  output wire [7:0]   rel_tag,
  output wire [3:0]   rel_stream,
  output wire         rel_sop,
  output wire         rel_eop,
  output wire [5:0]   rel_last,
  output wire         rel_err,

  input  wire         fab_clk,
  input  wire         ahb_hresetn,
  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,

  input  wire         scan_clk,
  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // clock roots
  wire clk_link;
  wire clk_aon;
  wire clk_fab;

  cre_clk_mux u_clk_mux (
    .lnk5_clk (lnk5_clk),
    .lnk4_clk (lnk4_clk),
    .rate_sel (rate_sel),
    .clk_out  (clk_link)
  );

  cre_scan_clk_mux u_scan_mux_eng (
    .clk_func  (clk_link),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_aon)
  );

  cre_scan_clk_mux u_scan_mux_fab (
    .clk_func  (fab_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_fab)
  );

  // resets and pause
  wire rst;
  wire fab_rst;
  wire pause;

  cre_reset_sync u_rst_sync (
    .clk         (clk_aon),
    .rst_n_async (eng_rst_n),
    .rst         (rst)
  );

  assign fab_rst = ~ahb_hresetn;

  cre_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_pause_sync (
    .clk (clk_aon),
    .d   (pause_req),
    .q   (pause)
  );

  // unit wakes
  wire wake_tag_alloc;
  wire wake_meta_store;
  wire wake_ingress;
  wire wake_scoreboard;
  wire wake_bank_array;
  wire wake_stream_lists;
  wire wake_release;

  wire wake_ing;
  wire wake_sb;
  wire wake_lst;
  wire wake_bank;
  wire wake_rel;
  wire wake_meta;

  // each gate also wakes for the units that feed its own
  assign wake_ing = wake_ingress | wake_scoreboard | wake_tag_alloc;
  assign wake_sb = wake_scoreboard | wake_ingress | wake_tag_alloc | wake_meta_store;
  assign wake_lst = wake_tag_alloc | wake_stream_lists | wake_bank_array | wake_release | wake_meta_store;
  assign wake_bank = wake_bank_array | wake_ingress | wake_scoreboard | wake_release;
  assign wake_rel = wake_release | wake_stream_lists | wake_bank_array;
  assign wake_meta = wake_meta_store | wake_tag_alloc | wake_ingress | wake_stream_lists;

  // root gate enables, one cycle ahead; reset opens every gate
  reg en_ing_q;
  reg en_sb_q;
  reg en_lst_q;
  reg en_bank_q;
  reg en_rel_q;
  reg en_meta_q;

  always @(posedge clk_aon) begin
    en_ing_q <= rst | wake_ing;
    en_sb_q <= rst | wake_sb;
    en_lst_q <= rst | wake_lst;
    en_bank_q <= rst | wake_bank;
    en_rel_q <= rst | wake_rel;
    en_meta_q <= rst | wake_meta;
  end

  wire clk_ing;
  wire clk_sb;
  wire clk_lst;
  wire clk_bank;
  wire clk_rel;
  wire clk_meta;

  cre_clk_gate u_gate_ing (
    .clk     (clk_aon),
    .en      (en_ing_q),
    .scan_en (scan_en),
    .gclk    (clk_ing)
  );

  cre_clk_gate u_gate_sb (
    .clk     (clk_aon),
    .en      (en_sb_q),
    .scan_en (scan_en),
    .gclk    (clk_sb)
  );

  cre_clk_gate u_gate_lst (
    .clk     (clk_aon),
    .en      (en_lst_q),
    .scan_en (scan_en),
    .gclk    (clk_lst)
  );

  cre_clk_gate u_gate_bank (
    .clk     (clk_aon),
    .en      (en_bank_q),
    .scan_en (scan_en),
    .gclk    (clk_bank)
  );

  cre_clk_gate u_gate_rel (
    .clk     (clk_aon),
    .en      (en_rel_q),
    .scan_en (scan_en),
    .gclk    (clk_rel)
  );

  cre_clk_gate u_gate_meta (
    .clk     (clk_aon),
    .en      (en_meta_q),
    .scan_en (scan_en),
    .gclk    (clk_meta)
  );

  // registers
  wire         ev_unexpected;
  wire         ev_malformed;
  wire         ev_errstatus;
  wire         ev_timeout;
  wire [8:0]   stat_outstanding;
  wire [8:0]   stat_retired;
  wire         cfg_valid;
  wire [15:0]  cfg_stream_en;
  wire [143:0] cfg_stream_quota;
  wire [8:0]   cfg_tag_limit;
  wire [15:0]  cfg_timeout_tick;

  cre_regs #(
    .NUM_TAGS (NUM_TAGS)
  ) u_regs (
    .clk_fab          (clk_fab),
    .fab_rst          (fab_rst),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .clk_eng          (clk_aon),
    .rst              (rst),
    .ev_unexpected    (ev_unexpected),
    .ev_malformed     (ev_malformed),
    .ev_errstatus     (ev_errstatus),
    .ev_timeout       (ev_timeout),
    .stat_outstanding (stat_outstanding),
    .stat_retired     (stat_retired),
    .cfg_valid        (cfg_valid),
    .cfg_stream_en    (cfg_stream_en),
    .cfg_stream_quota (cfg_stream_quota),
    .cfg_tag_limit    (cfg_tag_limit),
    .cfg_timeout_tick (cfg_timeout_tick)
  );

  // tag allocator
  wire       meta_full;
  wire       free_valid;
  wire [7:0] free_tag;
  wire [3:0] free_stream;
  wire       free_retire;
  wire       alloc_valid;
  wire [7:0] alloc_tag;
  wire [3:0] alloc_stream;
  wire [7:0] alloc_start;
  wire [8:0] alloc_len;

  cre_tag_alloc #(
    .NUM_TAGS (NUM_TAGS)
  ) u_tag_alloc (
    .clk_aon          (clk_aon),
    .clk              (clk_lst),
    .rst              (rst),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_stream       (req_stream),
    .req_addr         (req_addr),
    .req_len          (req_len),
    .req_ready        (req_ready),
    .req_tag          (req_tag),
    .cfg_valid        (cfg_valid),
    .cfg_stream_en    (cfg_stream_en),
    .cfg_stream_quota (cfg_stream_quota),
    .cfg_tag_limit    (cfg_tag_limit),
    .pause            (pause),
    .meta_full        (meta_full),
    .free_valid       (free_valid),
    .free_tag         (free_tag),
    .free_stream      (free_stream),
    .free_retire      (free_retire),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_stream     (alloc_stream),
    .alloc_start      (alloc_start),
    .alloc_len        (alloc_len),
    .stat_outstanding (stat_outstanding),
    .stat_retired     (stat_retired),
    .wake             (wake_tag_alloc)
  );

  // metadata store
  wire       ing_rd_valid;
  wire [7:0] ing_rd_tag;
  wire [7:0] ing_rd_start;
  wire [7:0] ing_rd_lenm1;
  wire [3:0] ing_rd_stream;
  wire       rel_rd_valid;
  wire [7:0] rel_rd_tag;
  wire [7:0] rel_rd_start;
  wire [7:0] rel_rd_lenm1;

  cre_meta_store u_meta_store (
    .clk           (clk_meta),
    .rst           (rst),
    .scan_en       (scan_en),
    .alloc_valid   (alloc_valid),
    .alloc_tag     (alloc_tag),
    .alloc_stream  (alloc_stream),
    .alloc_start   (alloc_start),
    .alloc_len     (alloc_len),
    .ing_rd_valid  (ing_rd_valid),
    .ing_rd_tag    (ing_rd_tag),
    .rel_rd_valid  (rel_rd_valid),
    .rel_rd_tag    (rel_rd_tag),
    .meta_full     (meta_full),
    .ing_rd_start  (ing_rd_start),
    .ing_rd_lenm1  (ing_rd_lenm1),
    .ing_rd_stream (ing_rd_stream),
    .rel_rd_start  (rel_rd_start),
    .rel_rd_lenm1  (rel_rd_lenm1),
    .wake          (wake_meta_store)
  );

  // ingress and scoreboard
  wire          cpl_q_valid;
  wire          cpl_q_sop;
  wire          cpl_q_eop;
  wire [7:0]    cpl_q_tag;
  wire [2:0]    cpl_q_status;
  wire [11:0]   cpl_q_byte_count;
  wire [6:0]    cpl_q_lower_addr;
  wire [9:0]    cpl_q_length;
  wire          ing_first;
  wire          sb_beat_valid;
  wire [7:0]    sb_beat_tag;
  wire [1:0]    sb_beat_shift;
  wire [3:0]    sb_beat_bank;
  wire [2:0]    sb_beat_span;
  wire [15:0]   bw_valid;
  wire [127:0]  bw_addr;
  wire [2047:0] bw_data;
  wire          end_valid;
  wire [7:0]    end_tag;
  wire          end_err;
  wire          end_retire;

  cre_ingress #(
    .NUM_TAGS (NUM_TAGS)
  ) u_ingress (
    .clk_aon          (clk_aon),
    .clk              (clk_ing),
    .rst              (rst),
    .scan_en          (scan_en),
    .cpl_valid        (cpl_valid),
    .cpl_sop          (cpl_sop),
    .cpl_eop          (cpl_eop),
    .cpl_hdr          (cpl_hdr),
    .cpl_data         (cpl_data),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .cpl_q_valid      (cpl_q_valid),
    .cpl_q_sop        (cpl_q_sop),
    .cpl_q_eop        (cpl_q_eop),
    .cpl_q_tag        (cpl_q_tag),
    .cpl_q_status     (cpl_q_status),
    .cpl_q_byte_count (cpl_q_byte_count),
    .cpl_q_lower_addr (cpl_q_lower_addr),
    .cpl_q_length     (cpl_q_length),
    .ing_rd_valid     (ing_rd_valid),
    .ing_rd_tag       (ing_rd_tag),
    .ing_first        (ing_first),
    .sb_beat_valid    (sb_beat_valid),
    .sb_beat_tag      (sb_beat_tag),
    .sb_beat_shift    (sb_beat_shift),
    .sb_beat_bank     (sb_beat_bank),
    .sb_beat_span     (sb_beat_span),
    .bw_valid         (bw_valid),
    .bw_addr          (bw_addr),
    .bw_data          (bw_data),
    .wake             (wake_ingress)
  );

  cre_scoreboard #(
    .NUM_TAGS (NUM_TAGS)
  ) u_scoreboard (
    .clk              (clk_sb),
    .rst              (rst),
    .scan_en          (scan_en),
    .cpl_q_valid      (cpl_q_valid),
    .cpl_q_sop        (cpl_q_sop),
    .cpl_q_eop        (cpl_q_eop),
    .cpl_q_tag        (cpl_q_tag),
    .cpl_q_status     (cpl_q_status),
    .cpl_q_byte_count (cpl_q_byte_count),
    .cpl_q_lower_addr (cpl_q_lower_addr),
    .cpl_q_length     (cpl_q_length),
    .ing_first        (ing_first),
    .ing_rd_start     (ing_rd_start),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_start      (alloc_start),
    .alloc_len        (alloc_len),
    .cfg_timeout_tick (cfg_timeout_tick),
    .sb_beat_valid    (sb_beat_valid),
    .sb_beat_tag      (sb_beat_tag),
    .sb_beat_shift    (sb_beat_shift),
    .sb_beat_bank     (sb_beat_bank),
    .sb_beat_span     (sb_beat_span),
    .end_valid        (end_valid),
    .end_tag          (end_tag),
    .end_err          (end_err),
    .end_retire       (end_retire),
    .ev_unexpected    (ev_unexpected),
    .ev_malformed     (ev_malformed),
    .ev_errstatus     (ev_errstatus),
    .ev_timeout       (ev_timeout),
    .wake             (wake_scoreboard)
  );

  // bank array
  wire [15:0]   br_valid;
  wire [7:0]    br_addr;
  wire [2047:0] br_data;
  wire [15:0]   bank_busy;
  wire          slot_done_valid;
  wire [7:0]    slot_done_tag;
  wire          slot_done_err;
  wire          slot_done_retire;

  cre_bank_array u_bank_array (
    .clk              (clk_bank),
    .rst              (rst),
    .scan_en          (scan_en),
    .bw_valid         (bw_valid),
    .bw_addr          (bw_addr),
    .bw_data          (bw_data),
    .end_valid        (end_valid),
    .end_tag          (end_tag),
    .end_err          (end_err),
    .end_retire       (end_retire),
    .br_valid         (br_valid),
    .br_addr          (br_addr),
    .br_data          (br_data),
    .bank_busy        (bank_busy),
    .slot_done_valid  (slot_done_valid),
    .slot_done_tag    (slot_done_tag),
    .slot_done_err    (slot_done_err),
    .slot_done_retire (slot_done_retire),
    .wake             (wake_bank_array)
  );

  // stream lists and release
  wire [15:0]  pop;
  wire [15:0]  pop_ok;
  wire [15:0]  head_valid;
  wire [15:0]  head_done;
  wire [15:0]  head_err;
  wire [15:0]  head_retire;
  wire [127:0] head_tag;
  wire [127:0] head_start;
  wire [127:0] head_lenm1;
  wire [63:0]  head_endg;
  wire [15:0]  sec_valid;
  wire [63:0]  sec_bank0;
  wire [127:0] sec_start;
  wire [31:0]  sec_lastk;
  wire [63:0]  sec_endg;
  wire         rel_idle;

  cre_stream_lists #(
    .NUM_TAGS (NUM_TAGS)
  ) u_stream_lists (
    .clk              (clk_lst),
    .rst              (rst),
    .scan_en          (scan_en),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_stream     (alloc_stream),
    .alloc_start      (alloc_start),
    .alloc_len        (alloc_len),
    .slot_done_valid  (slot_done_valid),
    .slot_done_tag    (slot_done_tag),
    .slot_done_err    (slot_done_err),
    .slot_done_retire (slot_done_retire),
    .rel_rd_valid     (rel_rd_valid),
    .rel_rd_tag       (rel_rd_tag),
    .rel_rd_start     (rel_rd_start),
    .rel_rd_lenm1     (rel_rd_lenm1),
    .pop              (pop),
    .pop_ok           (pop_ok),
    .head_valid       (head_valid),
    .head_done        (head_done),
    .head_err         (head_err),
    .head_retire      (head_retire),
    .head_tag         (head_tag),
    .head_start       (head_start),
    .head_lenm1       (head_lenm1),
    .head_endg        (head_endg),
    .sec_valid        (sec_valid),
    .sec_bank0        (sec_bank0),
    .sec_start        (sec_start),
    .sec_lastk        (sec_lastk),
    .sec_endg         (sec_endg),
    .wake             (wake_stream_lists)
  );

  cre_release u_release (
    .clk         (clk_rel),
    .rst         (rst),
    .scan_en     (scan_en),
    .pause       (pause),
    .head_valid  (head_valid),
    .head_done   (head_done),
    .head_err    (head_err),
    .head_retire (head_retire),
    .head_tag    (head_tag),
    .head_start  (head_start),
    .head_lenm1  (head_lenm1),
    .head_endg   (head_endg),
    .sec_valid   (sec_valid),
    .sec_bank0   (sec_bank0),
    .sec_start   (sec_start),
    .sec_lastk   (sec_lastk),
    .sec_endg    (sec_endg),
    .pop_ok      (pop_ok),
    .pop         (pop),
    .br_valid    (br_valid),
    .br_addr     (br_addr),
    .br_data     (br_data),
    .bank_busy   (bank_busy),
    .free_valid  (free_valid),
    .free_tag    (free_tag),
    .free_stream (free_stream),
    .free_retire (free_retire),
    .rel_ready   (rel_ready),
    .rel_valid   (rel_valid),
    .rel_data    (rel_data),
    .rel_tag     (rel_tag),
    .rel_stream  (rel_stream),
    .rel_sop     (rel_sop),
    .rel_eop     (rel_eop),
    .rel_last    (rel_last),
    .rel_err     (rel_err),
    .rel_idle    (rel_idle),
    .wake        (wake_release)
  );

  // pause acknowledge to the link controller
  always @(posedge clk_aon) begin
    pause_ack <= pause & rel_idle & ~rst;
  end

  // chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
