`timescale 1ns/1ps

module cre_clk_mux_tb;

  // half the lnk5_clk period
  localparam real MIN_PHASE_NS = 0.5;
  // switch time of the cre Specification, section Rate switch
  localparam real T_SW_NS = 17.0;
  // every scenario ends this long after its last change of rate_sel
  localparam real SETTLE_NS = 60.0;
  localparam real PERIOD5_NS = 1.0;
  localparam real PERIOD4_NS = 2.0;
  localparam int PHASES = 16;
  localparam int RANDOM_BURSTS = 200;

  logic lnk5_clk = 1'b0;
  logic lnk4_clk = 1'b0;
  logic rate_sel = 1'b0;
  wire clk_out;

  cre_clk_mux dut (
    .lnk5_clk(lnk5_clk),
    .lnk4_clk(lnk4_clk),
    .rate_sel(rate_sel),
    .clk_out(clk_out)
  );

  wire en5 = dut.u_en5.QN;
  wire en4 = dut.u_en4.QN;

  // link clocks; lnk4_clk moves to a new phase by a longer low phase, never a shorter one
  real phase4_ns = 0.0;
  real stretch_ns = 0.0;

  always #(PERIOD5_NS / 2.0) lnk5_clk = ~lnk5_clk;

  initial begin
    #(0.3);
    forever begin
      lnk4_clk = 1'b1;
      #(PERIOD4_NS / 2.0);
      lnk4_clk = 1'b0;
      #(PERIOD4_NS / 2.0 + stretch_ns);
      stretch_ns = 0.0;
    end
  end

  // checks
  int errors = 0;
  bit armed = 0;
  bit both_seen = 0;
  realtime both_first_at = 0;
  int both_count = 0;
  realtime out_changed_at = 0;
  logic out_level = 1'bx;
  realtime min_high = 1.0e9;
  realtime min_low = 1.0e9;
  realtime max_low = 0.0;
  realtime min_high_at = 0;
  realtime min_low_at = 0;
  int short_phases = 0;
  string scenario = "start";

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR mux-sim time %0.3f ns, %s: %s", $realtime, scenario, message);
  endfunction

  always @(en5 or en4) begin
    if (armed) begin
      if ($isunknown({en5, en4}))
        error($sformatf("enables unknown (%b %b)", en5, en4));
      if (en5 === 1'b1 && en4 === 1'b1) begin
        both_count++;
        if (!both_seen) begin
          both_seen = 1;
          both_first_at = $realtime;
        end
        error("both link clocks enabled");
      end
    end
  end

  always @(clk_out) begin
    realtime width;
    if (armed) begin
      if ($isunknown(clk_out))
        error($sformatf("clk_out is %b", clk_out));
      width = $realtime - out_changed_at;
      if (out_level === 1'b1 && width < min_high) begin
        min_high = width;
        min_high_at = $realtime;
      end
      if (out_level === 1'b0 && width < min_low) begin
        min_low = width;
        min_low_at = $realtime;
      end
      if (out_level === 1'b0 && width > max_low)
        max_low = width;
      if (!$isunknown(out_level) && width < MIN_PHASE_NS) begin
        short_phases++;
        error($sformatf("clk_out %s phase of %0.3f ns ends here", out_level ? "high" : "low", width));
      end
    end
    out_level = clk_out;
    out_changed_at = $realtime;
  end

  // switch time: from the last change of rate_sel to the first rising edge of clk_out
  // after the selected clock's enable rose with the other one low
  realtime last_change_at = 0;
  realtime selected_on_at = -1.0;
  realtime first_edge_at = -1.0;
  bit selected = 1'b0;

  function automatic void note_selection();
    if ((selected ? en4 : en5) === 1'b1 && (selected ? en5 : en4) === 1'b0) begin
      if (selected_on_at < 0.0) begin
        selected_on_at = $realtime;
        first_edge_at = -1.0;
      end
    end else begin
      selected_on_at = -1.0;
    end
  endfunction

  always @(en5 or en4)
    note_selection();

  always @(posedge clk_out) begin
    if (selected_on_at >= 0.0 && first_edge_at < 0.0)
      first_edge_at = $realtime;
  end

  // scenarios
  int scenarios = 0;
  int switched = 0;
  real max_switch_ns = 0.0;
  string max_switch_scenario = "none";
  real max_several_ns = 0.0;
  real max_single_ns = 0.0;

  task automatic set_rate(bit value);
    rate_sel = value;
    selected = value;
    last_change_at = $realtime;
    selected_on_at = -1.0;
    note_selection();
  endtask

  // lnk4_clk rising edges to the given offset after a lnk5_clk rising edge, while the mux runs on lnk5_clk
  task automatic move_lnk4(real offset_ns);
    real now_phase;
    @(posedge lnk4_clk);
    now_phase = $realtime - PERIOD5_NS / 2.0;
    now_phase -= $floor(now_phase / PERIOD5_NS) * PERIOD5_NS;
    stretch_ns = offset_ns - now_phase;
    while (stretch_ns < 0.0)
      stretch_ns += PERIOD5_NS;
    @(posedge lnk4_clk);
    @(posedge lnk4_clk);
  endtask

  // the rate before the scenario, settled
  task automatic start_at(bit value);
    if (rate_sel !== value)
      set_rate(value);
    #(SETTLE_NS);
  endtask

  // checks the end of a scenario: the selected clock runs alone, and its first edge came within T_sw
  task automatic finish_scenario(string name, bit several);
    real switch_ns;
    scenario = name;
    #(SETTLE_NS);
    scenarios++;
    if ((selected ? en4 : en5) !== 1'b1 || (selected ? en5 : en4) !== 1'b0 || selected_on_at < 0.0 || first_edge_at < 0.0) begin
      error($sformatf("not on %s %0.1f ns after the last change (enables %b %b)",
                      selected ? "lnk4_clk" : "lnk5_clk", SETTLE_NS, en5, en4));
      return;
    end
    if (selected_on_at <= last_change_at)
      return;
    switched++;
    switch_ns = first_edge_at - last_change_at;
    if (switch_ns > max_switch_ns) begin
      max_switch_ns = switch_ns;
      max_switch_scenario = name;
    end
    if (several && switch_ns > max_several_ns)
      max_several_ns = switch_ns;
    if (!several && switch_ns > max_single_ns)
      max_single_ns = switch_ns;
    if (switch_ns > T_SW_NS)
      error($sformatf("first edge of %s %0.3f ns after the last change, over T_sw",
                      selected ? "lnk4_clk" : "lnk5_clk", switch_ns));
  endtask

  // loads a start state into every flop of the multiplexer through its D pin, then lets it run
  int starts = 0;
  real max_start_ns = 0.0;
  real max_start_both_ns = 0.0;
  realtime started_at = 0;
  bit starting = 0;

  always @(en5 or en4) begin
    if (starting && en5 === 1'b1 && en4 === 1'b1 && $realtime - started_at > max_start_both_ns)
      max_start_both_ns = $realtime - started_at;
  end

  task automatic power_up(bit [8:0] state, string name);
    real settle_ns;
    scenario = name;
    force dut.u_rate5_a.D = state[0];
    force dut.u_rate5_b.D = state[1];
    force dut.u_en4_a.D = state[2];
    force dut.u_en4_b.D = state[3];
    force dut.u_grant.D = state[4];
    force dut.u_en5.D = state[5];
    force dut.u_grant_a.D = state[6];
    force dut.u_grant_b.D = state[7];
    force dut.u_en4.D = state[8];
    @(posedge lnk4_clk);
    @(negedge lnk4_clk);
    #(0.05);
    release dut.u_rate5_a.D;
    release dut.u_rate5_b.D;
    release dut.u_en4_a.D;
    release dut.u_en4_b.D;
    release dut.u_grant.D;
    release dut.u_en5.D;
    release dut.u_grant_a.D;
    release dut.u_grant_b.D;
    release dut.u_en4.D;
    started_at = $realtime;
    selected_on_at = -1.0;
    note_selection();
    if (selected_on_at >= 0.0)
      first_edge_at = -1.0;
    starting = 1;
    #(SETTLE_NS);
    starting = 0;
    starts++;
    if ((selected ? en4 : en5) !== 1'b1 || (selected ? en5 : en4) !== 1'b0 || selected_on_at < 0.0 || first_edge_at < 0.0) begin
      error($sformatf("not on %s %0.1f ns after the start (enables %b %b)", selected ? "lnk4_clk" : "lnk5_clk", SETTLE_NS, en5, en4));
      return;
    end
    settle_ns = first_edge_at - started_at;
    if (settle_ns > max_start_ns)
      max_start_ns = settle_ns;
    if (settle_ns > T_SW_NS)
      error($sformatf("first edge of the selected clock alone %0.3f ns after the start, over T_sw", settle_ns));
  endtask

  real offset_ns;
  real reverse_ns;
  real start_ns;
  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // start from the power-up state with rate_sel steady
    #(100.0);
    armed = 1;

    for (int p = 0; p < PHASES; p++) begin
      offset_ns = PERIOD5_NS * p / PHASES + 0.05;
      for (int from = 0; from < 2; from++) begin
        start_at(1'b0);
        move_lnk4(offset_ns);
        start_at(from[0]);

        // single change
        @(posedge lnk5_clk);
        #(0.3);
        set_rate(~from[0]);
        finish_scenario($sformatf("phase %0.3f ns, single change %0d to %0d", offset_ns, from, 1 - from), 0);
        start_at(from[0]);

        // change and reversal 1 to 6 ns later, at two offsets from the lnk5_clk edge
        for (int half_step = 0; half_step < 2; half_step++) begin
          for (int step = 0; step <= 40; step++) begin
            reverse_ns = 1.0 + 0.125 * step;
            start_ns = 0.1 + 0.5 * half_step;
            @(posedge lnk4_clk);
            #(start_ns);
            set_rate(~from[0]);
            #(reverse_ns);
            set_rate(from[0]);
            finish_scenario($sformatf("phase %0.3f ns, %0d to %0d at %0.3f ns after a lnk4_clk edge, back after %0.3f ns",
                                      offset_ns, from, 1 - from, start_ns, reverse_ns), 1);
          end
        end
      end
    end

    // random bursts of two to five changes, 0.3 to 6 ns apart
    for (int b = 0; b < RANDOM_BURSTS; b++) begin
      int changes;
      changes = 2 + $urandom_range(3);
      start_at(rate_sel);
      #(0.001 * $urandom_range(2000));
      for (int c = 0; c < changes; c++) begin
        set_rate(~rate_sel);
        if (c < changes - 1)
          #(0.3 + 0.001 * $urandom_range(5700));
      end
      finish_scenario($sformatf("burst %0d of %0d changes", b, changes), 1);
    end

    // power-up: every state of the multiplexer's nine flops, at four lnk4_clk phases and either rate
    armed = 0;
    for (int p = 0; p < 4; p++) begin
      offset_ns = PERIOD5_NS * p / 4 + 0.2;
      start_at(1'b0);
      move_lnk4(offset_ns);
      for (int r = 0; r < 2; r++) begin
        for (int code = 0; code < 512; code++) begin
          start_at(r[0]);
          power_up(9'(code), $sformatf("phase %0.3f ns, rate_sel %0d, start state %09b", offset_ns, r, code));
        end
      end
    end

    armed = 0;
    $display("FIGURE mux-sim scenarios %0d, switched %0d, longest switch %0.3f ns (%s), longest after a single change %0.3f ns, after several changes %0.3f ns",
             scenarios, switched, max_switch_ns, max_switch_scenario, max_single_ns, max_several_ns);
    $display("FIGURE mux-sim clk_out shortest high %0.3f ns at %0.3f ns, shortest low %0.3f ns at %0.3f ns, longest low %0.3f ns",
             min_high, min_high_at, min_low, min_low_at, max_low);
    $display("FIGURE mux-sim starts %0d, both enables high until %0.3f ns after the start, selected clock alone from %0.3f ns",
             starts, max_start_both_ns, max_start_ns);
    if (both_seen)
      $display("FIGURE mux-sim both enables high %0d times, first at %0.3f ns", both_count, both_first_at);
    if (errors == 0 && scenarios > 0 && switched > 0 && starts > 0)
      $display("PASS mux-sim: %0d scenarios, never both enables, shortest clk_out phase %0.3f ns high and %0.3f ns low (limit %0.3f ns), longest switch %0.3f ns, %0d starts settled within %0.3f ns (T_sw %0.1f ns)",
               scenarios, min_high, min_low, MIN_PHASE_NS, max_switch_ns, starts, max_start_ns, T_SW_NS);
    else
      $display("FAIL mux-sim: %0d errors in %0d scenarios, both enables high %0d times, %0d short clk_out phases, shortest %0.3f ns high and %0.3f ns low (limit %0.3f ns), longest switch %0.3f ns (T_sw %0.1f ns)",
               errors, scenarios, both_count, short_phases, min_high, min_low, MIN_PHASE_NS, max_switch_ns, T_SW_NS);
    $finish;
  end

endmodule
