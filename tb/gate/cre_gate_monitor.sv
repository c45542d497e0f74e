`timescale 1ns/1ps

module cre_gate_monitor;

  // last edge that a root gate may pass, in cycles after the last port event.
  // A gate passes its last edge two cycles after the last cycle of a wake that
  // it serves. The longest wake after a port event is the ingress metadata
  // copy's write queue, whose four entries are written one a cycle once the
  // last beat's read has left the macro; pause_req takes only two stages.
  localparam int CLOSE_BOUND = 6;
  // an idle period counts once the gates were watched this many cycles past the bound
  parameter int MIN_WATCHED = 8;
  localparam int GATES = 6;
  // ports are read between edges, after the bench has driven its inputs
  localparam real SAMPLE_NS = 0.1;

  string names [GATES] = '{"ing", "sb", "lst", "bank", "rel", "meta"};
  localparam int SB = 1;

  wire clk;
  wire [GATES-1:0] gated;

`ifdef CRE_NETLIST
  assign clk = cre_tb.dut.\u_gate_sb.u_icg .CLK;
  assign gated[0] = cre_tb.dut.\u_gate_ing.u_icg .GCLK;
  assign gated[1] = cre_tb.dut.\u_gate_sb.u_icg .GCLK;
  assign gated[2] = cre_tb.dut.\u_gate_lst.u_icg .GCLK;
  assign gated[3] = cre_tb.dut.\u_gate_bank.u_icg .GCLK;
  assign gated[4] = cre_tb.dut.\u_gate_rel.u_icg .GCLK;
  assign gated[5] = cre_tb.dut.\u_gate_meta.u_icg .GCLK;
`else
  assign clk = cre_tb.dut.u_gate_sb.clk;
  assign gated[0] = cre_tb.dut.u_gate_ing.gclk;
  assign gated[1] = cre_tb.dut.u_gate_sb.gclk;
  assign gated[2] = cre_tb.dut.u_gate_lst.gclk;
  assign gated[3] = cre_tb.dut.u_gate_bank.gclk;
  assign gated[4] = cre_tb.dut.u_gate_rel.gclk;
  assign gated[5] = cre_tb.dut.u_gate_meta.gclk;
`endif

  // design ports
  wire eng_rst_n = cre_tb.dut.eng_rst_n;
  wire pause_req = cre_tb.dut.pause_req;
  wire pause_ack = cre_tb.dut.pause_ack;
  wire cpl_valid = cre_tb.dut.cpl_valid;
  wire cpl_sop = cre_tb.dut.cpl_sop;
  wire [7:0] cpl_tag = cre_tb.dut.cpl_hdr[79:72];
  wire req_valid = cre_tb.dut.req_valid;
  wire req_ready = cre_tb.dut.req_ready;
  wire [7:0] req_tag = cre_tb.dut.req_tag;
  wire rel_valid = cre_tb.dut.rel_valid;
  wire rel_ready = cre_tb.dut.rel_ready;
  wire rel_eop = cre_tb.dut.rel_eop;
  wire [7:0] rel_tag = cre_tb.dut.rel_tag;

  int errors = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR gate monitor time %0.3f ns: %s", $realtime, message);
  endfunction

  // gated edges, kept until the next sample
  bit [GATES-1:0] edge_seen;

  for (genvar g = 0; g < GATES; g++) begin : g_edge
    always @(gated[g])
      if (gated[g] !== 1'b0)
        edge_seen[g] = 1;
  end

  // port events between samples; the bench drives some inputs off the clock
  bit reset_seen = 0;
  bit pause_seen = 0;
  bit request_seen = 0;
  bit beat_seen = 0;

  always @(eng_rst_n)
    reset_seen = 1;

  always @(pause_req)
    pause_seen = 1;

  always @(req_valid)
    if (req_valid !== 1'b0)
      request_seen = 1;

  always @(cpl_valid)
    if (cpl_valid !== 1'b0)
      beat_seen = 1;

  // engine state as the ports show it
  bit armed = 0;
  longint cycle = 0;
  int outstanding = 0;
  bit [255:0] waiting;
  longint point = 0;

  // idle periods
  bit in_period = 0;
  int periods = 0;
  int short_periods = 0;
  longint period_last [GATES];
  int close_max [GATES];
  int closed_in [GATES];
  int late_edges [GATES];

  // pauses with reads outstanding
  bit pause_level = 0;
  bit pause_loaded = 0;
  bit pause_acked = 0;
  longint pause_from = 0;
  longint pause_last [GATES];
  bit [GATES-1:0] pause_open;
  int pauses = 0;
  int pause_closed [GATES];
  int pause_close_max [GATES];
  int pause_sb_cycles = 0;
  longint pause_cycles = 0;

  function automatic void end_period();
    int watched;
    watched = int'(cycle - 1 - point);
    if (watched < CLOSE_BOUND + MIN_WATCHED) begin
      short_periods++;
      return;
    end
    periods++;
    for (int g = 0; g < GATES; g++) begin
      int delay;
      delay = period_last[g] > point ? int'(period_last[g] - point) : 0;
      if (delay > close_max[g])
        close_max[g] = delay;
      if (delay > 0)
        closed_in[g]++;
    end
  endfunction

  function automatic void sample();
    bit event_now;
    bit take;
    bit release_end;
    bit [GATES-1:0] edges;

    cycle++;
    edges = edge_seen;
    edge_seen = '0;

    // gated edges of the previous clock edge against the running period
    if (in_period)
      for (int g = 0; g < GATES; g++)
        if (edges[g]) begin
          period_last[g] = cycle - 1;
          if (cycle - 1 > point + CLOSE_BOUND) begin
            late_edges[g]++;
            if (late_edges[g] <= 3)
              error($sformatf("%s gate passed an edge %0d cycles after the engine went idle, bound %0d",
                              names[g], cycle - 1 - point, CLOSE_BOUND));
            else
              errors++;
          end
        end

    // the same edges against the pause
    if (pause_level && pause_loaded) begin
      for (int g = 0; g < GATES; g++)
        if (edges[g]) begin
          pause_last[g] = cycle - 1;
          if (pause_acked)
            pause_open[g] = 1;
        end
    end

    // port events of the coming clock edge
    take = req_valid === 1'b1 && req_ready === 1'b1;
    release_end = rel_valid === 1'b1 && rel_ready === 1'b1 && rel_eop === 1'b1;
    event_now = reset_seen || eng_rst_n !== 1'b1 || pause_seen || request_seen || req_valid !== 1'b0
                || beat_seen || cpl_valid !== 1'b0 || (rel_valid !== 1'b0 && rel_ready !== 1'b0);
    pause_seen = 0;
    request_seen = 0;
    beat_seen = 0;

    if (eng_rst_n !== 1'b1 || reset_seen) begin
      armed = 1;
      outstanding = 0;
      waiting = '0;
    end
    if (!armed)
      return;

    // the engine takes and releases for S cycles into a reset, which clears it all
    if (reset_seen || eng_rst_n !== 1'b1) begin
      take = 0;
      release_end = 0;
    end
    reset_seen = 0;
    if (take) begin
      outstanding++;
      waiting[req_tag] = 1;
    end
    if (cpl_valid === 1'b1 && cpl_sop === 1'b1 && !$isunknown(cpl_tag))
      waiting[cpl_tag] = 0;
    if (release_end) begin
      outstanding--;
      if (!$isunknown(rel_tag))
        waiting[rel_tag] = 0;
      if (outstanding < 0) begin
        error("release of a read that the tag port never took");
        outstanding = 0;
      end
    end

    // pause with reads outstanding: the ports stop, the ages keep running
    if (pause_req === 1'b1 && !pause_level) begin
      pause_level = 1;
      pause_loaded = outstanding > 0;
      pause_acked = 0;
      pause_from = cycle;
      pause_open = '0;
      foreach (pause_last[g])
        pause_last[g] = 0;
    end else if (pause_req !== 1'b1 && pause_level) begin
      pause_level = 0;
      if (pause_loaded && pause_acked) begin
        pauses++;
        for (int g = 0; g < GATES; g++)
          if (!pause_open[g]) begin
            int delay;
            pause_closed[g]++;
            delay = pause_last[g] > pause_from ? int'(pause_last[g] - pause_from) : 0;
            if (delay > pause_close_max[g])
              pause_close_max[g] = delay;
          end
      end
    end
    if (pause_level && pause_loaded && pause_req === 1'b1 && pause_ack === 1'b1) begin
      if (pause_acked) begin
        pause_cycles++;
        if (waiting != '0) begin
          if (edges[SB])
            pause_sb_cycles++;
          else
            error("scoreboard gate closed in a pause while a read waits for its first completion");
        end
      end
      pause_acked = 1;
      if (req_ready !== 1'b0)
        error("req_ready high while pause_ack is high");
      if (rel_valid !== 1'b0)
        error("rel_valid high while pause_ack is high");
    end

    // idle from the last event on
    if (event_now || outstanding > 0) begin
      if (in_period)
        end_period();
      in_period = 0;
      point = cycle;
    end else if (!in_period) begin
      in_period = 1;
      foreach (period_last[g])
        period_last[g] = 0;
    end
  endfunction

  always @(negedge clk) begin
    #(SAMPLE_NS);
    sample();
  end

  final begin
    bit pass;
    string line;
    if (in_period)
      end_period();
    $display("FIGURE gate_close_bound_cycles %0d", CLOSE_BOUND);
    $display("FIGURE gate_idle_periods %0d (%0d shorter than %0d cycles not counted)", periods, short_periods,
             CLOSE_BOUND + MIN_WATCHED);
    for (int g = 0; g < GATES; g++)
      $display("FIGURE gate_close_cycles_%s %0d (open at the idle point in %0d of %0d periods, late edges %0d)",
               names[g], close_max[g], closed_in[g], periods, late_edges[g]);
    $display("FIGURE gate_pauses_outstanding %0d (%0d acknowledged cycles, scoreboard gate passed %0d while a read waited)",
             pauses, pause_cycles, pause_sb_cycles);
    for (int g = 0; g < GATES; g++)
      $display("FIGURE gate_pause_closed_%s %0d of %0d (closing delay max %0d cycles from pause_req)", names[g],
               pause_closed[g], pauses, pause_close_max[g]);
    line = "";
    for (int g = 0; g < GATES; g++)
      line = {line, $sformatf(" %s %0d/%0d", names[g], periods, close_max[g])};
    pass = armed && errors == 0 && periods > 0;
    if (periods == 0)
      $display("ERROR gate monitor: no idle period seen, nothing checked");
    $display("%s gate-sim: bound %0d cycles, idle periods/longest close per gate%s, pauses with reads outstanding %0d, monitor errors %0d",
             pass ? "PASS" : "FAIL", CLOSE_BOUND, line, pauses, errors);
  end

endmodule
