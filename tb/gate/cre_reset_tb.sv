`timescale 1ns/1ps

module cre_reset_tb;

  // minimum lengths: 49 ns for the engine reset, which overlaps the clock mux start at power-up,
  // and three fab_clk edges for the fabric reset
  real eng_reset_ns = 49.0;
  int fab_reset_edges = 3;
  int check_cycles = 400;
  localparam int A_ID = 'h000;

  logic lnk5_clk = 0;
  logic lnk4_clk = 0;
  logic fab_clk = 0;
  logic scan_clk = 0;

  logic rate_sel = 1'b0;
  logic eng_rst_n = 1'b0;
  logic pause_req = 1'b0;
  logic pause_ack;
  logic cpl_valid = 1'b0;
  logic cpl_sop = 1'bx;
  logic cpl_eop = 1'bx;
  logic [95:0] cpl_hdr = 'x;
  logic [511:0] cpl_data = 'x;
  logic req_valid = 1'b0;
  logic [3:0] req_stream = 4'd0;
  logic [7:0] req_addr = 'x;
  logic [8:0] req_len = 'x;
  logic req_ready;
  logic [7:0] req_tag;
  logic rel_ready = 1'b1;
  logic rel_valid;
  logic [511:0] rel_data;
  logic [7:0] rel_tag;
  logic [3:0] rel_stream;
  logic rel_sop;
  logic rel_eop;
  logic [5:0] rel_last;
  logic rel_err;
  logic ahb_hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'bx;
  logic [2:0] ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 'x;
  logic [7:0] scan_out;

  cre dut (
    .lnk5_clk(lnk5_clk),
    .lnk4_clk(lnk4_clk),
    .rate_sel(rate_sel),
    .eng_rst_n(eng_rst_n),
    .pause_req(pause_req),
    .pause_ack(pause_ack),
    .cpl_valid(cpl_valid),
    .cpl_sop(cpl_sop),
    .cpl_eop(cpl_eop),
    .cpl_hdr(cpl_hdr),
    .cpl_data(cpl_data),
    .req_valid(req_valid),
    .req_stream(req_stream),
    .req_addr(req_addr),
    .req_len(req_len),
    .req_ready(req_ready),
    .req_tag(req_tag),
    .rel_ready(rel_ready),
    .rel_valid(rel_valid),
    .rel_data(rel_data),
    .rel_tag(rel_tag),
    .rel_stream(rel_stream),
    .rel_sop(rel_sop),
    .rel_eop(rel_eop),
    .rel_last(rel_last),
    .rel_err(rel_err),
    .fab_clk(fab_clk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks in full mode, the link clocks and fab_clk at unrelated phases
  always #0.5 lnk5_clk = ~lnk5_clk;

  initial begin
    #0.37;
    forever #1.0 lnk4_clk = ~lnk4_clk;
  end

  initial begin
    #0.11;
    forever #1.25 fab_clk = ~fab_clk;
  end

  initial begin
    #0.23;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // checks
  int errors = 0;
  int eng_checked = 0;
  int fab_checked = 0;
  bit eng_checks_on = 0;
  bit fab_checks_on = 0;
  int unknown_count [string];
  realtime first_unknown [string];
  int requests_taken = 0;
  logic [31:0] id_value = 'x;

  function automatic void expect_known(string name, logic [511:0] value);
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_count[name]++;
      errors++;
    end
  endfunction

  // engine outputs, sampled before each rising edge of eng_clk
  always @(negedge lnk5_clk) begin
    if (eng_checks_on) begin
      eng_checked++;
      expect_known("req_ready", req_ready);
      expect_known("req_tag", req_tag);
      expect_known("rel_valid", rel_valid);
      expect_known("rel_sop", rel_sop);
      expect_known("rel_eop", rel_eop);
      expect_known("rel_err", rel_err);
      expect_known("pause_ack", pause_ack);
      if (rel_valid === 1'b1) begin
        expect_known("rel_tag", rel_tag);
        expect_known("rel_stream", rel_stream);
        expect_known("rel_last", rel_last);
      end
    end
  end

  always @(negedge fab_clk) begin
    if (fab_checks_on) begin
      fab_checked++;
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
    end
  end

  // fabric reset: low from power-up over its edges, released after the last one as a fabric register would
  initial begin
    if ($value$plusargs("fab_reset_edges=%d", fab_reset_edges))
      $display("fabric reset over %0d fab_clk edges", fab_reset_edges);
    repeat (fab_reset_edges) @(posedge fab_clk);
    #0.1;
    ahb_hresetn = 1'b1;
    @(negedge fab_clk);
    fab_checks_on = 1;
  end

  // engine reset: low from power-up for its length, released at an unrelated time
  initial begin
    if ($value$plusargs("eng_reset_ns=%f", eng_reset_ns))
      $display("engine reset of %0.3f ns", eng_reset_ns);
    #(eng_reset_ns);
    eng_rst_n = 1'b1;
    @(negedge lnk5_clk);
    eng_checks_on = 1;
  end

  // requests on every stream, then idle
  initial begin
    wait (eng_checks_on && fab_checks_on);
    repeat (100) @(negedge lnk5_clk);
    for (int i = 0; i < 100; i++) begin
      req_valid = 1'b1;
      req_stream = 4'(i);
      req_addr = 8'd0;
      req_len = 9'd64;
      #0.25;
      if (req_ready === 1'b1)
        requests_taken++;
      @(negedge lnk5_clk);
    end
    req_valid = 1'b0;
    req_addr = 'x;
    req_len = 'x;
    req_stream = 4'd0;
  end

  // one register read on the fabric side
  initial begin
    wait (fab_checks_on);
    repeat (20) @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'(A_ID);
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(negedge fab_clk);
    id_value = ahb_hrdata;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
  end

  // verdict
  initial begin
    string unknown_list;
    wait (eng_checks_on);
    if ($value$plusargs("check_cycles=%d", check_cycles))
      $display("checks over %0d cycles", check_cycles);
    repeat (check_cycles) @(negedge lnk5_clk);
    unknown_list = "";
    foreach (unknown_count[name]) begin
      $display("UNKNOWN %s in %0d of its samples, first at %0.3f ns", name, unknown_count[name], first_unknown[name]);
      unknown_list = {unknown_list, unknown_list == "" ? "" : " ", name};
    end
    $display("FIGURE requests taken %0d of 100 offered, ID reads %h", requests_taken, id_value);
    if (errors == 0 && eng_checked > 0 && fab_checked > 0)
      $display("PASS reset-sim: no control output unknown in %0d eng_clk and %0d fab_clk cycles after resets of %0.1f ns and %0d fab_clk edges",
               eng_checked, fab_checked, eng_reset_ns, fab_reset_edges);
    else
      $display("FAIL reset-sim: unknown outputs: %s (%0d samples) after resets of %0.1f ns and %0d fab_clk edges",
               unknown_list == "" ? "none checked" : unknown_list, errors, eng_reset_ns, fab_reset_edges);
    $finish;
  end

endmodule
