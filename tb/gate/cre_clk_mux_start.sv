`timescale 1ns/1ps

`ifndef CRE_DUT
`define CRE_DUT cre_tb.dut
`endif

// The clock mux's handshake holds its state, so from an unknown start it stays unknown in four states. Silicon's
// flops power up at 0 or 1, so each handshake flop here takes a random value at its first edge, forced on its D
// pin, and every other register of the design still starts unknown.
module cre_clk_mux_start;

  wire lnk5_clk;
  wire lnk4_clk;
  bit [6:0] start;

`ifdef CRE_NETLIST
  assign lnk5_clk = `CRE_DUT.\u_clk_mux.u_grant .CLK;
  assign lnk4_clk = `CRE_DUT.\u_clk_mux.u_en4 .CLK;
`else
  assign lnk5_clk = `CRE_DUT.u_clk_mux.u_grant.CLK;
  assign lnk4_clk = `CRE_DUT.u_clk_mux.u_en4.CLK;
`endif

  initial begin
    start = 7'($urandom);
    void'($value$plusargs("mux_start=%d", start));
    $display("clock mux start %0d: D of u_grant %b, u_en5 %b, u_en4_a %b, u_en4_b %b, u_en4 %b, u_grant_a %b, u_grant_b %b",
             start, start[0], start[1], start[2], start[3], start[4], start[5], start[6]);
`ifdef CRE_NETLIST
    force `CRE_DUT.\u_clk_mux.u_grant .D = start[0];
    force `CRE_DUT.\u_clk_mux.u_en5 .D = start[1];
    force `CRE_DUT.\u_clk_mux.u_en4_a .D = start[2];
    force `CRE_DUT.\u_clk_mux.u_en4_b .D = start[3];
    force `CRE_DUT.\u_clk_mux.u_en4 .D = start[4];
    force `CRE_DUT.\u_clk_mux.u_grant_a .D = start[5];
    force `CRE_DUT.\u_clk_mux.u_grant_b .D = start[6];
`else
    force `CRE_DUT.u_clk_mux.u_grant.D = start[0];
    force `CRE_DUT.u_clk_mux.u_en5.D = start[1];
    force `CRE_DUT.u_clk_mux.u_en4_a.D = start[2];
    force `CRE_DUT.u_clk_mux.u_en4_b.D = start[3];
    force `CRE_DUT.u_clk_mux.u_en4.D = start[4];
    force `CRE_DUT.u_clk_mux.u_grant_a.D = start[5];
    force `CRE_DUT.u_clk_mux.u_grant_b.D = start[6];
`endif
  end

  // released after the first edge that each flop takes
  initial begin
    @(posedge lnk5_clk);
    #0.01;
`ifdef CRE_NETLIST
    release `CRE_DUT.\u_clk_mux.u_en4_a .D;
    release `CRE_DUT.\u_clk_mux.u_en4_b .D;
`else
    release `CRE_DUT.u_clk_mux.u_en4_a.D;
    release `CRE_DUT.u_clk_mux.u_en4_b.D;
`endif
  end

  initial begin
    @(negedge lnk5_clk);
    #0.01;
`ifdef CRE_NETLIST
    release `CRE_DUT.\u_clk_mux.u_grant .D;
    release `CRE_DUT.\u_clk_mux.u_en5 .D;
`else
    release `CRE_DUT.u_clk_mux.u_grant.D;
    release `CRE_DUT.u_clk_mux.u_en5.D;
`endif
  end

  initial begin
    @(posedge lnk4_clk);
    #0.01;
`ifdef CRE_NETLIST
    release `CRE_DUT.\u_clk_mux.u_grant_a .D;
    release `CRE_DUT.\u_clk_mux.u_grant_b .D;
`else
    release `CRE_DUT.u_clk_mux.u_grant_a.D;
    release `CRE_DUT.u_clk_mux.u_grant_b.D;
`endif
  end

  initial begin
    @(negedge lnk4_clk);
    #0.01;
`ifdef CRE_NETLIST
    release `CRE_DUT.\u_clk_mux.u_en4 .D;
`else
    release `CRE_DUT.u_clk_mux.u_en4.D;
`endif
  end

endmodule
