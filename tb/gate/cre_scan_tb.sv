`timescale 1ns/1ps

module cre_scan_tb;

  `include "scan_chains.svh"

  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int MARKER_BITS = 8;
  localparam int PLACE_CHECKS = 16;
  localparam int FLUSH = LONGEST + 4;
  localparam int TAIL = LONGEST + PLACE_CHECKS;
  localparam int SHIFTS = FLUSH + MARKER_BITS + TAIL;

  logic scan_clk = 0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cre dut (
    .lnk5_clk(1'b0),
    .lnk4_clk(1'b0),
    .rate_sel(1'b0),
    .eng_rst_n(1'b1),
    .pause_req(1'b0),
    .pause_ack(),
    .cpl_valid(1'b0),
    .cpl_sop(1'b0),
    .cpl_eop(1'b0),
    .cpl_hdr(96'd0),
    .cpl_data(512'd0),
    .req_valid(1'b0),
    .req_stream(4'd0),
    .req_addr(8'd0),
    .req_len(9'd0),
    .req_ready(),
    .req_tag(),
    .rel_ready(1'b0),
    .rel_valid(),
    .rel_data(),
    .rel_tag(),
    .rel_stream(),
    .rel_sop(),
    .rel_eop(),
    .rel_last(),
    .rel_err(),
    .fab_clk(1'b0),
    .ahb_hresetn(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 0011 repeated, a marker that names the chain, then a pseudo-random tail
  // whose bits differ from place to place, so that every flop shows its place
  function automatic logic pattern(int chain, int shift);
    logic [MARKER_BITS-1:0] marker;
    logic [31:0] mixed;
    marker = {5'b10110, 3'(chain)};
    if (shift < 0)
      return 1'bx;
    if (shift < FLUSH)
      return shift % 4 >= 2;
    if (shift < FLUSH + MARKER_BITS)
      return marker[MARKER_BITS - 1 - (shift - FLUSH)];
    mixed = 32'(shift) * 32'h9E3779B1 ^ 32'(chain) * 32'h85EBCA6B;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    return mixed[16];
  endfunction

  logic observed [CHAINS][SHIFTS];
  int edges = 0;
  int element_errors = 0;

  // flop at place p of a chain holds the bit shifted in p edges ago, inverted p times
  function automatic void check_element(int chain, int place, string name, logic value);
    logic expected;
    expected = pattern(chain, edges - place) ^ 1'(place % 2);
    if (value !== expected) begin
      element_errors++;
      if (element_errors <= 10)
        $display("ERROR chain %0d place %0d %s holds %b after %0d edges, expected %b", chain, place, name, value, edges,
                 expected);
    end
  endfunction

  // the lag and polarity at which the port gives the pattern back; the marker must reach the port
  function automatic void seen_length(int chain, output int length, output bit invert, output int fits);
    length = -1;
    invert = 0;
    fits = 0;
    for (int lag = 1; lag <= FLUSH; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match;
        match = 1;
        for (int shift = lag - 1; shift < SHIFTS && match; shift++)
          if (observed[chain][shift] !== (pattern(chain, shift - lag + 1) ^ 1'(polarity)))
            match = 0;
        if (match) begin
          fits++;
          length = lag;
          invert = 1'(polarity);
        end
      end
    end
  endfunction

  initial begin
    int failed;
    int length;
    bit invert;
    int fits;
    string result;
    #(SCAN_PERIOD_NS / 4.0);

    // scan_in changes in the low phase, scan_out is sampled at the end of each cycle
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, shift);
      #(SCAN_PERIOD_NS / 4.0);
      scan_clk = 1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 0;
      #(SCAN_PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][shift] = scan_out[chain];
      edges = shift + 1;
      if (edges > SHIFTS - PLACE_CHECKS)
        check_elements();
    end

    failed = 0;
    result = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen_length(chain, length, invert, fits);
      if (fits > 1)
        length = -1;
      $display("FIGURE chain %0d length %0d in the file, %0d at the port, polarity %s, expected %s", chain, LENGTH[chain],
               length, length < 0 ? "none" : invert ? "inverted" : "direct", INVERT[chain] ? "inverted" : "direct");
      if (length != LENGTH[chain] || invert != INVERT[chain]) begin
        failed++;
        result = {result, $sformatf(" %0d", chain)};
      end
    end
    $display("FIGURE %0d scan flops checked in place after each of the last %0d edges, %0d misses", ELEMENTS, PLACE_CHECKS,
             element_errors);
    if (failed == 0 && element_errors == 0)
      $display("PASS scan-sim: %0d chains, %0d flops, longest %0d, every chain seen at its port with the file's length and polarity, every flop in its place",
               CHAINS, ELEMENTS, LONGEST);
    else
      $display("FAIL scan-sim: chains wrong at the port:%s%s, %0d misses of flops in place", result, failed ? "" : " none",
               element_errors);
    $finish;
  end

endmodule
