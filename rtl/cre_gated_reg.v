module cre_gated_reg #(
  parameter WIDTH = 32
) (
  input  wire             clk,
  input  wire             en,
  input  wire             scan_en,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  // slices of at most 32 registers, about one leaf buffer's load, one gate each
  localparam SLICES = (WIDTH + 31) / 32;

  genvar k;
  generate
    for (k = 0; k < SLICES; k = k + 1) begin : g_slice
      localparam LOW = k * WIDTH / SLICES;
      localparam HIGH = (k + 1) * WIDTH / SLICES;

      wire gclk;
      reg [HIGH-LOW-1:0] q_reg;

      cre_leaf_gate u_gate (
        .clk     (clk),
        .en      (en),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        q_reg <= d[HIGH-1:LOW];
      end

      assign q[HIGH-1:LOW] = q_reg;
    end
  endgenerate

endmodule
