module cre_meta_store (
  input clk,
  input rst,
  input scan_en,

  input alloc_valid,
  input [7:0] alloc_tag,
  input [3:0] alloc_stream,
  input [7:0] alloc_start,
  input [8:0] alloc_len,

  input ing_rd_valid,
  input [7:0] ing_rd_tag,
  input rel_rd_valid,
  input [7:0] rel_rd_tag,

  output meta_full,
  output [7:0] ing_rd_start,
  output [7:0] ing_rd_lenm1,
  output [3:0] ing_rd_stream,
  output [7:0] rel_rd_start,
  output [7:0] rel_rd_lenm1,

  output wake
);

  wire [19:0] alloc_word = {alloc_stream, alloc_len[7:0] - 8'd1, alloc_start};

  wire [1:0] read_valid = {rel_rd_valid, ing_rd_valid};
  wire [15:0] read_tag = {rel_rd_tag, ing_rd_tag};

  wire [1:0] ram_ce;
  wire [1:0] ram_we;
  wire [15:0] ram_addr;
  wire [63:0] ram_wdata;
  wire [63:0] ram_rdata;
  wire [39:0] read_word;
  wire [1:0] nearly_full;
  wire [1:0] pending;

  // write queue and forwarding, one per copy
  genvar c;
  genvar e;
  generate
    for (c = 0; c < 2; c = c + 1) begin : g_copy
      wire [7:0] entry_tag [0:3];
      wire [19:0] entry_word [0:3];
      reg [1:0] head;
      reg [1:0] tail;
      reg [2:0] count;
      reg fwd_hit;
      reg [19:0] fwd_word;

      wire reading = read_valid[c];
      wire [7:0] tag = read_tag[8*c +: 8];
      wire writing = ~reading & (count != 3'd0);
      wire [2:0] count_next = count + {2'd0, alloc_valid} - {2'd0, writing};

      always @(posedge clk) begin
        if (rst) begin
          head <= 2'd0;
          tail <= 2'd0;
          count <= 3'd0;
        end else begin
          if (alloc_valid)
            tail <= tail + 2'd1;
          if (writing)
            head <= head + 2'd1;
          count <= count_next;
        end
      end

      for (e = 0; e < 4; e = e + 1) begin : g_entry
        localparam [1:0] ENTRY = e;

        cre_gated_reg #(
          .WIDTH (28)
        ) u_entry (
          .clk     (clk),
          .en      (alloc_valid & (tail == ENTRY)),
          .scan_en (scan_en),
          .d       ({alloc_word, alloc_tag}),
          .q       ({entry_word[e], entry_tag[e]})
        );
      end

      // newest queued write of the tag wins
      wire [3:0] match;
      wire [79:0] match_word;
      for (e = 0; e < 4; e = e + 1) begin : g_age
        localparam [1:0] BACK = e + 1;
        localparam [2:0] AGE = e;
        wire [1:0] slot = tail - BACK;
        assign match[e] = (AGE < count) & (entry_tag[slot] == tag);
        assign match_word[20*e +: 20] = entry_word[slot];
      end

      always @(posedge clk) begin
        fwd_hit <= |match;
        if (match[0])
          fwd_word <= match_word[19:0];
        else if (match[1])
          fwd_word <= match_word[39:20];
        else if (match[2])
          fwd_word <= match_word[59:40];
        else
          fwd_word <= match_word[79:60];
      end

      assign ram_ce[c] = reading | writing;
      assign ram_we[c] = writing;
      assign ram_addr[8*c +: 8] = reading ? tag : entry_tag[head];
      assign ram_wdata[32*c +: 32] = {12'd0, entry_word[head]};
      assign read_word[20*c +: 20] = fwd_hit ? fwd_word : ram_rdata[32*c +: 20];
      assign nearly_full[c] = count_next >= 3'd3;
      assign pending[c] = count != 3'd0;
    end
  endgenerate

  cre_meta_ram u_meta_ing (
    .clk(clk),
    .ce(ram_ce[0]),
    .we(ram_we[0]),
    .addr(ram_addr[7:0]),
    .wdata(ram_wdata[31:0]),
    .rdata(ram_rdata[31:0])
  );

  cre_meta_ram u_meta_rel (
    .clk(clk),
    .ce(ram_ce[1]),
    .we(ram_we[1]),
    .addr(ram_addr[15:8]),
    .wdata(ram_wdata[63:32]),
    .rdata(ram_rdata[63:32])
  );

  // two requests can be in flight behind a registered full flag
  reg queue_full;

  always @(posedge clk) begin
    if (rst)
      queue_full <= 1'b0;
    else
      queue_full <= |nearly_full;
  end

  // a read of 64 bytes or less holds the port for the next cycle. Such reads
  // use each copy twice for one beat, and a burst of them taken faster would
  // come back one latency later as a burst of ingress reads, which then stops
  // the port and, at long latency, needs more tags than the pool holds
  assign meta_full = queue_full | (alloc_valid & (alloc_len <= 9'd64));

  assign ing_rd_start = read_word[7:0];
  assign ing_rd_lenm1 = read_word[15:8];
  assign ing_rd_stream = read_word[19:16];
  assign rel_rd_start = read_word[27:20];
  assign rel_rd_lenm1 = read_word[35:28];

  assign wake = alloc_valid | ing_rd_valid | rel_rd_valid | (|pending);

endmodule
