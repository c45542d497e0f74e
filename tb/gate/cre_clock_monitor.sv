`timescale 1ns/1ps

module cre_clock_monitor;

  // half the lnk5_clk period of 1.0 ns
  localparam real MIN_PULSE_NS = 0.5;
  localparam int NEEDED_SWITCHES = 50;

  // link mux output and scan mux output, at the cells' pins
  wire link_clk = cre_tb.dut.\u_clk_mux.u_mux .Y;
  wire eng_clk = cre_tb.dut.\u_scan_mux_eng.u_mux .Y;
  wire en5 = cre_tb.dut.\u_clk_mux.u_en5 .QN;
  wire en4 = cre_tb.dut.\u_clk_mux.u_en4 .QN;

  string names [2] = '{"link mux", "eng_clk"};
  bit armed = 0;
  bit started [2];
  logic level [2];
  realtime changed_at [2];
  realtime min_high [2] = '{1.0e9, 1.0e9};
  realtime min_low [2] = '{1.0e9, 1.0e9};
  realtime max_low [2];
  realtime min_high_at [2];
  realtime min_low_at [2];
  longint pulses [2];
  int to_half = 0;
  int to_full = 0;
  int errors = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR clock monitor time %0.3f ns: %s", $realtime, message);
  endfunction

  // one pulse ends at each change of a clock
  function automatic void clock_change(int index, logic value);
    realtime width;
    if (!armed)
      return;
    if ($isunknown(value))
      error($sformatf("%s is %b", names[index], value));
    if (started[index] && !$isunknown(level[index])) begin
      width = $realtime - changed_at[index];
      pulses[index]++;
      if (level[index] === 1'b1 && width < min_high[index]) begin
        min_high[index] = width;
        min_high_at[index] = $realtime;
      end
      if (level[index] === 1'b0 && width < min_low[index]) begin
        min_low[index] = width;
        min_low_at[index] = $realtime;
      end
      if (level[index] === 1'b0 && width > max_low[index])
        max_low[index] = width;
      if (width < MIN_PULSE_NS)
        error($sformatf("%s %s pulse of %0.3f ns ends here", names[index], level[index] ? "high" : "low", width));
    end
    started[index] = 1;
    level[index] = value;
    changed_at[index] = $realtime;
  endfunction

  always @(link_clk)
    clock_change(0, link_clk);

  always @(eng_clk)
    clock_change(1, eng_clk);

  // switches, counted when an enable rises after the mux has settled
  logic [1:0] enables_q = 2'bxx;
  bit phase_seen [10];

  function automatic void note_phase();
    real phase;
    phase = cre_tb.rise4 - cre_tb.rise5;
    while (phase < 0.0)
      phase += cre_tb.period5;
    while (phase >= cre_tb.period5)
      phase -= cre_tb.period5;
    phase_seen[int'($floor(phase / cre_tb.period5 * 10.0))] = 1;
  endfunction

  always @(en5 or en4) begin
    if (armed) begin
      if ($isunknown({en5, en4}))
        error($sformatf("mux enables unknown (%b %b)", en5, en4));
      if (en5 === 1'b1 && en4 === 1'b1)
        error("both link clocks enabled");
      if (en4 === 1'b1 && enables_q[0] !== 1'b1) begin
        to_half++;
        note_phase();
      end
      if (en5 === 1'b1 && enables_q[1] !== 1'b1) begin
        to_full++;
        note_phase();
      end
    end else begin
      try_arm();
    end
    enables_q = {en5, en4};
  end

  // both enables may be high during the mux's start, which the power-up reset covers
  function automatic void try_arm();
    if (cre_tb.eng_rst_n === 1'b1 && !$isunknown({en5, en4}) && (en5 ^ en4))
      armed = 1;
  endfunction

  always @(posedge cre_tb.eng_rst_n)
    if (!armed) begin
      try_arm();
      enables_q = {en5, en4};
    end

  final begin
    bit pass;
    int tenths;
    tenths = 0;
    foreach (phase_seen[i])
      tenths += phase_seen[i];
    $display("FIGURE switches_at_mux %0d (%0d to half, %0d to full)", to_half + to_full, to_half, to_full);
    $display("FIGURE phase of lnk4_clk to lnk5_clk at the switches: %0d of 10 tenths of a lnk5_clk period seen, run ends at %0.1f ns", tenths, $realtime);
    for (int i = 0; i < 2; i++)
      $display("FIGURE %s pulses %0d, shortest high %0.3f ns at %0.3f ns, shortest low %0.3f ns at %0.3f ns, longest low %0.3f ns",
               names[i], pulses[i], min_high[i], min_high_at[i], min_low[i], min_low_at[i], max_low[i]);
    pass = armed && errors == 0 && cre_tb.errors == 0 && pulses[1] > 0 && cre_tb.switches >= NEEDED_SWITCHES
           && to_half + to_full == cre_tb.switches;
    $display("%s switch-sim: %0d switches at the mux (bench %0d), shortest eng_clk pulse %0.3f ns high, %0.3f ns low, limit %0.3f ns, bench errors %0d, monitor errors %0d",
             pass ? "PASS" : "FAIL", to_half + to_full, cre_tb.switches,
             min_high[1], min_low[1], MIN_PULSE_NS, cre_tb.errors, errors);
  end

endmodule
