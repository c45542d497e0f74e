module cre(lnk5_clk, lnk4_clk, rate_sel, eng_rst_n, pause_req, pause_ack, cpl_valid, cpl_sop,
    cpl_eop, cpl_hdr, cpl_data, req_valid, req_stream, req_addr, req_len, req_ready,
    req_tag, rel_ready, rel_valid, rel_data, rel_tag, rel_stream, rel_sop, rel_eop,
    rel_last, rel_err, fab_clk, ahb_hresetn, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite,
    ahb_hsize, ahb_hwdata, ahb_hready, ahb_hrdata, ahb_hreadyout, ahb_hresp, scan_clk, scan_mode,
    scan_en, scan_in, scan_out);
  input lnk5_clk;
  input lnk4_clk;
  input rate_sel;
  input eng_rst_n;
  input pause_req;
  output pause_ack;
  input cpl_valid;
  input cpl_sop;
  input cpl_eop;
  input [95:0] cpl_hdr;
  input [511:0] cpl_data;
  input req_valid;
  input [3:0] req_stream;
  input [7:0] req_addr;
  input [8:0] req_len;
  output req_ready;
  output [7:0] req_tag;
  input rel_ready;
  output rel_valid;
  output [511:0] rel_data;
  output [7:0] rel_tag;
  output [3:0] rel_stream;
  output rel_sop;
  output rel_eop;
  output [5:0] rel_last;
  output rel_err;
  input fab_clk;
  input ahb_hresetn;
  input ahb_hsel;
  input [11:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output [31:0] ahb_hrdata;
  output ahb_hreadyout;
  output ahb_hresp;
  input scan_clk;
  input scan_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire scan_mode_n;
  wire clk_aon;
  wire clk_fab;
  wire clk_ing;
  wire clk_ing_leaf;
  wire clk_ing_deep;
  wire tie_lo;
  wire hold_3;
  wire out_7;
  wire lockup_2;
  wire [3:0] q0;
  wire [3:0] q1;
  wire [3:0] q2;
  wire [3:0] q3;
  wire [3:0] q4;
  wire [3:0] q5;
  wire [3:0] q6;
  wire [3:0] q7;

  // clocks: scan muxes, one root gate, one leaf buffer
  INVx1_ASAP7_75t_R u_scan_mode_inv (.A(scan_mode), .Y(scan_mode_n));
  AO22x2_ASAP7_75t_R \u_scan_mux_eng.u_mux  (.Y(clk_aon), .A1(scan_clk), .A2(scan_mode), .B1(lnk5_clk), .B2(scan_mode_n));
  AO22x2_ASAP7_75t_R \u_scan_mux_fab.u_mux  (.Y(clk_fab), .A1(scan_clk), .A2(scan_mode), .B1(fab_clk), .B2(scan_mode_n));
  TIELOx1_ASAP7_75t_R u_tie (.L(tie_lo));
  ICGx4_ASAP7_75t_R \u_gate_ing.u_icg  (.GCLK(clk_ing), .ENA(tie_lo), .SE(scan_en), .CLK(clk_aon));
  BUFx4_ASAP7_75t_L u_clk_buf (.A(clk_ing), .Y(clk_ing_leaf));
  BUFx2_ASAP7_75t_SL u_clk_buf_deep (.A(clk_ing_leaf), .Y(clk_ing_deep));

  // chain 0: always-on branch
  SDFHx1_ASAP7_75t_R \u_ingress.in_q[0]  (.QN(q0[0]), .D(tie_lo), .SE(scan_en), .SI(scan_in[0]), .CLK(clk_aon));
  SDFHx1_ASAP7_75t_R \u_ingress.in_q[1]  (.QN(q0[1]), .D(q0[0]), .SE(scan_en), .SI(q0[0]), .CLK(clk_aon));
  SDFHx1_ASAP7_75t_R \u_ingress.in_q[2]  (.QN(q0[2]), .D(q0[1]), .SE(scan_en), .SI(q0[1]), .CLK(clk_aon));
  assign scan_out[0] = q0[2];

  // chain 1: behind the root gate, the second half one buffer later, so that a
  // simulator that lets data overtake a zero-delay clock tree loses a bit here
  SDFHx2_ASAP7_75t_L \u_ingress.stage_q[0]  (.QN(q1[0]), .D(q0[2]), .SE(scan_en), .SI(scan_in[1]), .CLK(clk_ing_leaf));
  SDFHx2_ASAP7_75t_L \u_ingress.stage_q[1]  (.QN(q1[1]), .D(q1[0]), .SE(scan_en), .SI(q1[0]), .CLK(clk_ing_leaf));
  SDFHx2_ASAP7_75t_L \u_ingress.stage_q[2]  (.QN(q1[2]), .D(q1[1]), .SE(scan_en), .SI(q1[1]), .CLK(clk_ing_deep));
  SDFHx2_ASAP7_75t_L \u_ingress.stage_q[3]  (.QN(q1[3]), .D(q1[2]), .SE(scan_en), .SI(q1[2]), .CLK(clk_ing_deep));
  assign scan_out[1] = q1[3];

  // chain 2: eng_clk tree, lockup latch, fab_clk tree
  SDFHx1_ASAP7_75t_R \u_scoreboard.state_q[0]  (.QN(q2[0]), .D(tie_lo), .SE(scan_en), .SI(scan_in[2]), .CLK(clk_aon));
  SDFHx1_ASAP7_75t_R \u_scoreboard.state_q[1]  (.QN(q2[1]), .D(q2[0]), .SE(scan_en), .SI(q2[0]), .CLK(clk_aon));
  DLLx1_ASAP7_75t_R scan_lockup_2_0 (.Q(lockup_2), .D(q2[1]), .CLK(clk_aon));
  SDFHx1_ASAP7_75t_SL \u_regs.cfg_q[0]  (.QN(q2[2]), .D(tie_lo), .SE(scan_en), .SI(lockup_2), .CLK(clk_fab));
  SDFHx1_ASAP7_75t_SL \u_regs.cfg_q[1]  (.QN(q2[3]), .D(q2[2]), .SE(scan_en), .SI(q2[2]), .CLK(clk_fab));
  assign scan_out[2] = q2[3];

  // chain 3: a hold buffer in a link
  SDFHx3_ASAP7_75t_SL \u_release.out_q[0]  (.QN(q3[0]), .D(tie_lo), .SE(scan_en), .SI(scan_in[3]), .CLK(clk_aon));
  BUFx2_ASAP7_75t_R u_hold_3 (.A(q3[0]), .Y(hold_3));
  SDFHx3_ASAP7_75t_SL \u_release.out_q[1]  (.QN(q3[1]), .D(q3[0]), .SE(scan_en), .SI(hold_3), .CLK(clk_aon));
  assign scan_out[3] = q3[1];

  // chain 4
  SDFHx1_ASAP7_75t_R \u_tag_alloc.pool_q[0]  (.QN(q4[0]), .D(tie_lo), .SE(scan_en), .SI(scan_in[4]), .CLK(clk_aon));
  SDFHx1_ASAP7_75t_R \u_tag_alloc.pool_q[1]  (.QN(q4[1]), .D(q4[0]), .SE(scan_en), .SI(q4[0]), .CLK(clk_aon));
  SDFHx1_ASAP7_75t_R \u_tag_alloc.pool_q[2]  (.QN(q4[2]), .D(q4[1]), .SE(scan_en), .SI(q4[1]), .CLK(clk_aon));
  assign scan_out[4] = q4[2];

  // chain 5: fab_clk tree
  SDFHx1_ASAP7_75t_L \u_regs.limit_q[0]  (.QN(q5[0]), .D(tie_lo), .SE(scan_en), .SI(scan_in[5]), .CLK(clk_fab));
  SDFHx1_ASAP7_75t_L \u_regs.limit_q[1]  (.QN(q5[1]), .D(q5[0]), .SE(scan_en), .SI(q5[0]), .CLK(clk_fab));
  assign scan_out[5] = q5[1];

  // chain 6: mixed drive and threshold
  SDFHx1_ASAP7_75t_R \u_stream_lists.head_q[0]  (.QN(q6[0]), .D(tie_lo), .SE(scan_en), .SI(scan_in[6]), .CLK(clk_aon));
  SDFHx2_ASAP7_75t_L \u_stream_lists.head_q[1]  (.QN(q6[1]), .D(q6[0]), .SE(scan_en), .SI(q6[0]), .CLK(clk_aon));
  SDFHx3_ASAP7_75t_SL \u_stream_lists.head_q[2]  (.QN(q6[2]), .D(q6[1]), .SE(scan_en), .SI(q6[1]), .CLK(clk_aon));
  SDFHx1_ASAP7_75t_R \u_stream_lists.head_q[3]  (.QN(q6[3]), .D(q6[2]), .SE(scan_en), .SI(q6[2]), .CLK(clk_aon));
  assign scan_out[6] = q6[3];

  // chain 7: buffered output
  SDFHx1_ASAP7_75t_R \u_meta_store.queue_q[0]  (.QN(q7[0]), .D(tie_lo), .SE(scan_en), .SI(scan_in[7]), .CLK(clk_aon));
  SDFHx1_ASAP7_75t_R \u_meta_store.queue_q[1]  (.QN(q7[1]), .D(q7[0]), .SE(scan_en), .SI(q7[0]), .CLK(clk_aon));
  SDFHx1_ASAP7_75t_R \u_meta_store.queue_q[2]  (.QN(q7[2]), .D(q7[1]), .SE(scan_en), .SI(q7[1]), .CLK(clk_aon));
  BUFx2_ASAP7_75t_R u_scan_out_7 (.A(q7[2]), .Y(out_7));
  assign scan_out[7] = out_7;

endmodule
