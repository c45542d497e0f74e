`timescale 1ns/1ps

module cre_regs_tb;

  localparam int NUM_TAGS = 192;
  localparam int A_TAG_LIMIT = 'h004;
  localparam int A_COUNTER = 'h010;
  localparam int A_STREAM = 'h040;
  localparam real FAB_PERIOD = 2.5;
  localparam real FAB_OFFSET = 0.11;
  localparam int PHASES = 16;
  localparam int STARTS = 17;
  localparam int MAX_REPORTS = 4;

  int reset_edges [] = '{3, 4, 6, 10};
  // eng_clk stops for up to T_sw of a rate switch, here from the reset's first edge
  real eng_gaps [] = '{0.0, 17.0};
  real eng_periods [] = '{1.0, 2.0};

  logic clk_fab = 1'b0;
  logic clk_eng = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic rst = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic cfg_valid;
  logic [15:0] cfg_stream_en;
  logic [143:0] cfg_stream_quota;
  logic [8:0] cfg_tag_limit;
  logic [15:0] cfg_timeout_tick;

  cre_regs #(
    .NUM_TAGS (NUM_TAGS)
  ) dut (
    .clk_fab          (clk_fab),
    .fab_rst          (~ahb_hresetn),
    .scan_en          (1'b0),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (3'd2),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (1'b1),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .clk_eng          (clk_eng),
    .rst              (rst),
    .ev_unexpected    (1'b0),
    .ev_malformed     (1'b0),
    .ev_errstatus     (1'b0),
    .ev_timeout       (1'b0),
    .stat_outstanding (9'd0),
    .stat_retired     (9'd0),
    .cfg_valid        (cfg_valid),
    .cfg_stream_en    (cfg_stream_en),
    .cfg_stream_quota (cfg_stream_quota),
    .cfg_tag_limit    (cfg_tag_limit),
    .cfg_timeout_tick (cfg_timeout_tick)
  );

  // fab_clk at 2.5 ns
  initial begin
    #(FAB_OFFSET);
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD / 2);
      clk_fab = 1'b0;
      #(FAB_PERIOD / 2);
    end
  end

  // eng_clk: a stretch set before the end of a low phase delays the next rising edge
  real eng_period = 1.0;
  real eng_stretch = 0.0;
  realtime eng_rise;

  initial begin
    #0.5;
    forever begin
      clk_eng = 1'b1;
      eng_rise = $realtime;
      #(eng_period / 2);
      clk_eng = 1'b0;
      #(eng_period / 2);
      if (eng_stretch > 0.0)
        #(eng_stretch);
      eng_stretch = 0.0;
    end
  end

  // ahb-lite write, address phase from now to the next falling edge of fab_clk
  task automatic ahb_write(int address, logic [31:0] data);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = 12'(address);
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
  endtask

  // a first synchronizer stage that resolves late takes a change up to one cycle of its own clock later,
  // which the late cases give every change of the request and the acknowledge
  real req_delay = 0.0;
  real ack_delay = 0.0;
  logic req_seen;
  logic ack_seen;

  always @(dut.req_q)
    req_seen <= #(req_delay) dut.req_q;

  always @(dut.ack_q)
    ack_seen <= #(ack_delay) dut.ack_q;

  initial begin
    force dut.u_req_sync.d = req_seen;
    force dut.u_ack_sync.d = ack_seen;
  end

  // held data and the engine snapshot
  wire [189:0] hold = {dut.hold_stream_quota_q, dut.hold_stream_en_q, dut.hold_timeout_q, dut.hold_tag_limit_q,
                       dut.hold_clear_q, dut.hold_apply_q};
  wire [81:0] snap = {dut.snap_retired_q, dut.snap_outstanding_q, dut.snap_count_q};
  wire [184:0] engine_cfg = {cfg_stream_quota, cfg_stream_en, cfg_timeout_tick, cfg_tag_limit};

  // checks
  bit checks_on = 0;
  int errors = 0;
  int kind_errors [string];
  int cases = 0;
  int failed_cases = 0;
  int rounds_cut = 0;
  string case_name = "start";

  function automatic void report(string kind, string detail = "");
    errors++;
    if (!kind_errors.exists(kind))
      kind_errors[kind] = 0;
    kind_errors[kind]++;
    if (kind_errors[kind] <= MAX_REPORTS)
      $display("ERROR %0.3f ns, %s: %s%s", $realtime, case_name, kind, detail);
  endfunction

  // the engine may take the held data whenever its synchronized request is 1
  always @(hold) begin
    if (checks_on && dut.req_sync !== 1'b0)
      report("held data changed while the engine's synchronized request is 1");
  end

  // the fabric side may take the snapshot whenever its synchronized acknowledge is 1
  always @(snap) begin
    if (checks_on && dut.ack_sync !== 1'b0)
      report("snapshot changed while the fabric side's synchronized acknowledge is 1");
  end

  // no round starts inside a fabric reset
  always @(posedge clk_fab) begin
    logic [189:0] hold_before;
    logic in_reset;
    hold_before = hold;
    in_reset = ~ahb_hresetn;
    #(FAB_PERIOD / 4);
    if (checks_on && in_reset && hold !== hold_before)
      report("held data loaded at a fab_clk edge with ahb_hresetn at 0");
  end

  // one case: a configuration write, then a fabric reset whose first edge is `start` cycles after the edge that
  // starts the round carrying the write
  task automatic run_case(real period, int phase_step, int start, int edges, real gap, bit late);
    logic [184:0] new_cfg;
    int errors_before;
    real phase;
    int limit;

    phase = period * (phase_step + 0.5) / PHASES;
    $sformat(case_name, "eng_clk %0.1f ns, phase %0.4f ns, gap %0.1f ns, %s sampling, reset from F%0d over %0d edges", period,
             phase, gap, late ? "late" : "prompt", start, edges);
    errors_before = errors;
    if (eng_period != period) begin
      @(negedge clk_eng);
      eng_period = period;
      repeat (4) @(posedge clk_eng);
    end
    req_delay = late ? period - 0.01 : 0.0;
    ack_delay = late ? FAB_PERIOD - 0.01 : 0.0;
    limit = 1 + (cases % 150);
    @(negedge clk_fab);
    ahb_write(A_COUNTER + 4 * (cases % 4), 32'd0);
    ahb_write(A_STREAM + 4 * (cases % 16), {15'd0, 9'(cases % 200), 7'd0, 1'(cases % 2)});
    ahb_write(A_TAG_LIMIT, 32'(limit));

    // the launch is known one fab_clk edge ahead; the first eng_clk edge after it then comes at F0 + phase
    do begin
      @(posedge clk_fab);
      #0.2;
    end while (!(dut.launch && dut.send_pend_q));
    eng_stretch = $realtime - 0.2 + FAB_PERIOD + phase - (eng_rise + period);
    new_cfg = {dut.stream_quota_q, dut.stream_en_q, dut.timeout_q, dut.tag_limit_q};

    @(negedge clk_fab);
    for (int cycle = 0; cycle < start; cycle++) begin
      @(negedge clk_fab);
      if (cycle == 0 && dut.hold_tag_limit_q !== new_cfg[8:0])
        report("the round carrying the write did not start at F0");
    end
    if (dut.req_q === 1'b1)
      rounds_cut++;
    ahb_hresetn = 1'b0;
    eng_stretch = eng_stretch + gap;
    repeat (edges) @(negedge clk_fab);

    // a write in the first cycle after the reset, so that the first round after it carries new data
    ahb_hresetn = 1'b1;
    ahb_write(A_TAG_LIMIT, 32'(limit + 200));
    repeat (60) @(negedge clk_fab);

    if (engine_cfg !== {dut.stream_quota_q, dut.stream_en_q, dut.timeout_q, dut.tag_limit_q})
      report("engine configuration differs from the registers after the reset and a write",
             $sformatf(" (TAG_LIMIT %0d, register %0d)", cfg_tag_limit, dut.tag_limit_q));
    if (errors != errors_before)
      failed_cases++;
    cases++;
  endtask

  initial begin
    #4000000;
    $display("FAIL regs-sim: watchdog at %0.1f ns in %s", $realtime, case_name);
    $finish;
  end

  initial begin
    repeat (20) @(negedge clk_eng);
    rst = 1'b0;
    repeat (4) @(negedge clk_fab);
    ahb_hresetn = 1'b1;
    wait (cfg_valid === 1'b1);
    repeat (20) @(negedge clk_fab);
    checks_on = 1;

    foreach (eng_periods[p])
      for (int step = 0; step < PHASES; step++)
        foreach (eng_gaps[g])
          for (int late = 0; late < 2; late++)
            foreach (reset_edges[e])
              for (int start = 0; start < STARTS; start++)
                run_case(eng_periods[p], step, start, reset_edges[e], eng_gaps[g], late);

    if (errors == 0 && cases == eng_periods.size() * PHASES * eng_gaps.size() * 2 * STARTS * reset_edges.size())
      $display("PASS regs-sim: %0d cases (eng_clk 1.0 and 2.0 ns, %0d phases, no gap or a 17 ns gap from the reset, prompt or late sampling, fabric resets of 3, 4, 6 and 10 edges from each of %0d fab_clk cycles of a round, %0d of them with the request high at the first reset edge), held data and snapshot steady while taken",
               cases, PHASES, STARTS, rounds_cut);
    else begin
      string counts;
      counts = "";
      foreach (kind_errors[kind])
        counts = {counts, $sformatf(", %0d x %s", kind_errors[kind], kind)};
      $display("FAIL regs-sim: %0d of %0d cases failed%s", failed_cases, cases, counts);
    end
    $finish;
  end

endmodule
