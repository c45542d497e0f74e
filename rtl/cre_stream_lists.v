module cre_stream_lists #(
  parameter NUM_TAGS = 256
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         alloc_valid,
  input  wire [7:0]   alloc_tag,
  input  wire [3:0]   alloc_stream,
  input  wire [7:0]   alloc_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [8:0]   alloc_len,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         slot_done_valid,
  input  wire [7:0]   slot_done_tag,
  input  wire         slot_done_err,
  input  wire         slot_done_retire,
  output reg          rel_rd_valid,
  output reg  [7:0]   rel_rd_tag,
  input  wire [7:0]   rel_rd_start,
  input  wire [7:0]   rel_rd_lenm1,
  input  wire [15:0]  pop,
  output wire [15:0]  pop_ok,
  output reg  [15:0]  head_valid,
  output reg  [15:0]  head_done,
  output reg  [15:0]  head_err,
  output reg  [15:0]  head_retire,
  output wire [127:0] head_tag,
  output wire [127:0] head_start,
  output wire [127:0] head_lenm1,
  output wire [63:0]  head_endg,
  output reg  [15:0]  sec_valid,
  output reg  [63:0]  sec_bank0,
  output wire [127:0] sec_start,
  output wire [31:0]  sec_lastk,
  output wire [63:0]  sec_endg,
  output wire         wake
);

  // per tag: link to the next tag of its stream, slot state
  reg [7:0]          next_tag [0:NUM_TAGS-1];
  reg [NUM_TAGS-1:0] done_bit;
  reg [NUM_TAGS-1:0] err_bit;
  reg [NUM_TAGS-1:0] retire_bit;

  // per stream, beside the head outputs
  reg [127:0] sec_tag;
  wire [127:0] sec_lenm1;
  reg [15:0]  sec_meta;
  reg [15:0]  sec_done;
  reg [15:0]  sec_err;
  reg [15:0]  sec_retire;
  reg [15:0]  third_valid;
  reg [15:0]  third_wait;
  reg [127:0] third_tag;
  reg [15:0]  third_meta;
  wire [127:0] third_start;
  wire [127:0] third_lenm1;
  wire [63:0]  third_endg;
  reg [15:0]  third_done;
  reg [15:0]  third_err;
  reg [15:0]  third_retire;
  reg [127:0] tail;

  // third refill, then metadata read of the new third
  reg       refill_valid;
  reg [3:0] refill_stream;
  reg [7:0] refill_index;
  reg [3:0] fetch_stream;
  reg       meta_back;
  reg [3:0] meta_stream;

  // len is 1 to 256, so its low byte minus one is the length minus one
  wire [7:0] alloc_lenm1 = alloc_len[7:0] - 8'd1;
  wire [3:0] alloc_endg = alloc_start[7:4] + alloc_lenm1[7:4] + {3'd0, alloc_lenm1[3:0] > ~alloc_start[3:0]};
  wire [3:0] meta_endg = rel_rd_start[7:4] + rel_rd_lenm1[7:4] + {3'd0, rel_rd_lenm1[3:0] > ~rel_rd_start[3:0]};

  // slot done against the prefetched tags
  reg [15:0] head_hit;
  reg [15:0] sec_hit;
  reg [15:0] third_hit;
  reg [15:0] append;
  reg [15:0] beyond_third;
  reg [15:0] fetch_here;
  reg [15:0] meta_here;

  always @(*) begin : position_hits
    integer s;

    for (s = 0; s < 16; s = s + 1) begin
      head_hit[s] = slot_done_valid & (head_tag[8*s +: 8] == slot_done_tag);
      sec_hit[s] = slot_done_valid & (sec_tag[8*s +: 8] == slot_done_tag);
      third_hit[s] = slot_done_valid & (third_tag[8*s +: 8] == slot_done_tag);
      append[s] = alloc_valid & (alloc_stream == s[3:0]);
      beyond_third[s] = third_valid[s] & (third_tag[8*s +: 8] != tail[8*s +: 8]);
      fetch_here[s] = rel_rd_valid & (fetch_stream == s[3:0]);
      meta_here[s] = meta_back & (meta_stream == s[3:0]);
    end
  end

  // the second always holds its metadata before it can move up
  assign pop_ok = ~third_wait & (~sec_valid | sec_meta);

  // pop source
  reg [3:0] pop_index;
  reg [7:0] pop_third_tag;
  reg [7:0] alloc_tail;

  always @(*) begin : pop_source
    integer s;

    pop_index = 4'd0;
    pop_third_tag = 8'd0;
    alloc_tail = 8'd0;
    for (s = 0; s < 16; s = s + 1) begin
      pop_index = pop_index | ({4{pop[s]}} & s[3:0]);
      pop_third_tag = pop_third_tag | ({8{pop[s]}} & third_tag[8*s +: 8]);
      alloc_tail = alloc_tail | ({8{append[s]}} & tail[8*s +: 8]);
    end
  end

  // tag behind the old third becomes the new third
  wire [7:0] refill_tag = next_tag[refill_index];

  // slot state of the new third, read in the cycle of its metadata read
  wire fetch_hit = slot_done_valid & (slot_done_tag == rel_rd_tag);
  wire fetch_done = done_bit[rel_rd_tag] | fetch_hit;
  wire fetch_err = fetch_hit ? slot_done_err : err_bit[rel_rd_tag];
  wire fetch_retire = fetch_hit ? slot_done_retire : retire_bit[rel_rd_tag];

  always @(posedge clk) begin
    if (rst) begin
      refill_valid <= 1'b0;
      rel_rd_valid <= 1'b0;
      meta_back <= 1'b0;
    end else begin
      refill_valid <= |(pop & beyond_third);
      rel_rd_valid <= refill_valid;
      meta_back <= rel_rd_valid;
    end
  end

  always @(posedge clk) begin
    refill_stream <= pop_index;
    refill_index <= pop_third_tag;
    fetch_stream <= refill_stream;
    meta_stream <= fetch_stream;
    if (refill_valid) begin
      rel_rd_tag <= refill_tag;
    end
  end

  // links and slot state per tag
  always @(posedge clk) begin
    if (alloc_valid & |(append & head_valid)) begin
      next_tag[alloc_tail] <= alloc_tag;
    end
  end

  always @(posedge clk) begin
    if (alloc_valid) begin
      done_bit[alloc_tag] <= 1'b0;
    end
    if (slot_done_valid) begin
      done_bit[slot_done_tag] <= 1'b1;
      err_bit[slot_done_tag] <= slot_done_err;
      retire_bit[slot_done_tag] <= slot_done_retire;
    end
  end

  // list positions
  always @(posedge clk) begin : list_positions
    integer s;

    if (rst) begin
      head_valid <= 16'd0;
      sec_valid <= 16'd0;
      sec_meta <= 16'd0;
      third_valid <= 16'd0;
      third_wait <= 16'd0;
      third_meta <= 16'd0;
    end else begin
      for (s = 0; s < 16; s = s + 1) begin
        // head
        if (pop[s]) begin
          head_valid[s] <= sec_valid[s] | append[s];
        end else if (append[s]) begin
          head_valid[s] <= 1'b1;
        end

        // second
        if (pop[s]) begin
          sec_valid[s] <= third_valid[s] | (append[s] & sec_valid[s]);
          sec_meta[s] <= ~third_valid[s] | third_meta[s] | meta_here[s];
        end else if (append[s] & head_valid[s] & ~sec_valid[s]) begin
          sec_valid[s] <= 1'b1;
          sec_meta[s] <= 1'b1;
        end else if (meta_here[s]) begin
          sec_meta[s] <= 1'b1;
        end

        // third
        if (pop[s]) begin
          third_valid[s] <= append[s] & third_valid[s] & ~beyond_third[s];
          third_wait[s] <= beyond_third[s];
          third_meta[s] <= 1'b1;
        end else if (append[s] & sec_valid[s] & ~third_valid[s] & ~third_wait[s]) begin
          third_valid[s] <= 1'b1;
          third_meta[s] <= 1'b1;
        end else if (refill_valid & (refill_stream == s[3:0])) begin
          third_valid[s] <= 1'b1;
          third_wait[s] <= 1'b0;
          third_meta[s] <= 1'b0;
        end else if (meta_here[s]) begin
          third_meta[s] <= 1'b1;
        end
      end
    end
  end

  // loads of each position
  reg [15:0] head_from_sec;
  reg [15:0] head_from_alloc;
  reg [15:0] sec_from_third;
  reg [15:0] sec_from_alloc;
  reg [15:0] sec_meta_load;
  reg [15:0] third_from_alloc;
  reg [15:0] third_refill;
  reg [15:0] third_meta_load;

  always @(*) begin : position_loads
    integer s;

    for (s = 0; s < 16; s = s + 1) begin
      head_from_sec[s] = pop[s] & sec_valid[s];
      head_from_alloc[s] = append[s] & (pop[s] | ~head_valid[s]);
      sec_from_third[s] = pop[s] & third_valid[s];
      sec_from_alloc[s] = append[s] & (pop[s] ? sec_valid[s] & ~third_valid[s] : head_valid[s] & ~sec_valid[s]);
      sec_meta_load[s] = sec_from_third[s] | sec_from_alloc[s] | (meta_here[s] & ~sec_meta[s]);
      third_from_alloc[s] = append[s] & (pop[s] ? third_valid[s] & ~beyond_third[s] : sec_valid[s] & ~third_valid[s] & ~third_wait[s]);
      third_refill[s] = refill_valid & (refill_stream == s[3:0]);
      third_meta_load[s] = third_from_alloc[s] | (~third_refill[s] & meta_here[s] & ~third_meta[s]);
    end
  end

  // tags and metadata of each position, behind leaf gates
  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_stream
      wire [27:0] head_sec = {sec_endg[4*g +: 4], sec_lenm1[8*g +: 8], sec_start[8*g +: 8], sec_tag[8*g +: 8]};
      wire [27:0] head_alloc = {alloc_endg, alloc_lenm1, alloc_start, alloc_tag};
      wire [21:0] sec_third = {third_endg[4*g +: 4], third_lenm1[8*g+6 +: 2], third_lenm1[8*g +: 8], third_start[8*g +: 8]};
      wire [21:0] sec_alloc = {alloc_endg, alloc_lenm1[7:6], alloc_lenm1, alloc_start};
      wire [21:0] sec_read = {meta_endg, rel_rd_lenm1[7:6], rel_rd_lenm1, rel_rd_start};
      wire [19:0] third_alloc = {alloc_endg, alloc_lenm1, alloc_start};
      wire [19:0] third_read = {meta_endg, rel_rd_lenm1, rel_rd_start};

      cre_gated_reg #(
        .WIDTH (28)
      ) u_head (
        .clk     (clk),
        .en      (head_from_sec[g] | head_from_alloc[g]),
        .scan_en (scan_en),
        .d       (head_from_sec[g] ? head_sec : head_alloc),
        .q       ({head_endg[4*g +: 4], head_lenm1[8*g +: 8], head_start[8*g +: 8], head_tag[8*g +: 8]})
      );

      // the third's metadata comes from the flops or from the read in flight
      cre_gated_reg #(
        .WIDTH (22)
      ) u_sec_meta (
        .clk     (clk),
        .en      (sec_meta_load[g]),
        .scan_en (scan_en),
        .d       (sec_from_third[g] ? (third_meta[g] ? sec_third : sec_read) : (sec_from_alloc[g] ? sec_alloc : sec_read)),
        .q       ({sec_endg[4*g +: 4], sec_lastk[2*g +: 2], sec_lenm1[8*g +: 8], sec_start[8*g +: 8]})
      );

      cre_gated_reg #(
        .WIDTH (20)
      ) u_third_meta (
        .clk     (clk),
        .en      (third_meta_load[g]),
        .scan_en (scan_en),
        .d       (third_from_alloc[g] ? third_alloc : third_read),
        .q       ({third_endg[4*g +: 4], third_lenm1[8*g +: 8], third_start[8*g +: 8]})
      );
    end
  endgenerate

  // tags and slot state of each position
  always @(posedge clk) begin : position_fields
    integer s;

    for (s = 0; s < 16; s = s + 1) begin
      if (append[s]) begin
        tail[8*s +: 8] <= alloc_tag;
      end

      // head
      if (head_from_sec[s]) begin
        head_done[s] <= sec_done[s] | sec_hit[s];
        head_err[s] <= sec_hit[s] ? slot_done_err : sec_err[s];
        head_retire[s] <= sec_hit[s] ? slot_done_retire : sec_retire[s];
      end else if (head_from_alloc[s]) begin
        head_done[s] <= 1'b0;
        head_err[s] <= 1'b0;
        head_retire[s] <= 1'b0;
      end else if (head_hit[s]) begin
        head_done[s] <= 1'b1;
        head_err[s] <= slot_done_err;
        head_retire[s] <= slot_done_retire;
      end

      // second, from the third
      if (sec_from_third[s]) begin
        sec_tag[8*s +: 8] <= third_tag[8*s +: 8];
        sec_bank0[4*s +: 4] <= third_tag[8*s +: 4];
        if (fetch_here[s]) begin
          sec_done[s] <= fetch_done;
          sec_err[s] <= fetch_err;
          sec_retire[s] <= fetch_retire;
        end else begin
          sec_done[s] <= third_done[s] | third_hit[s];
          sec_err[s] <= third_hit[s] ? slot_done_err : third_err[s];
          sec_retire[s] <= third_hit[s] ? slot_done_retire : third_retire[s];
        end
      end else if (sec_from_alloc[s]) begin
        sec_tag[8*s +: 8] <= alloc_tag;
        sec_bank0[4*s +: 4] <= alloc_tag[3:0];
        sec_done[s] <= 1'b0;
        sec_err[s] <= 1'b0;
        sec_retire[s] <= 1'b0;
      end else if (sec_hit[s]) begin
        sec_done[s] <= 1'b1;
        sec_err[s] <= slot_done_err;
        sec_retire[s] <= slot_done_retire;
      end

      // third
      if (third_from_alloc[s]) begin
        third_tag[8*s +: 8] <= alloc_tag;
        third_done[s] <= 1'b0;
        third_err[s] <= 1'b0;
        third_retire[s] <= 1'b0;
      end else if (third_refill[s]) begin
        third_tag[8*s +: 8] <= refill_tag;
      end else if (fetch_here[s]) begin
        third_done[s] <= fetch_done;
        third_err[s] <= fetch_err;
        third_retire[s] <= fetch_retire;
      end else if (third_hit[s]) begin
        third_done[s] <= 1'b1;
        third_err[s] <= slot_done_err;
        third_retire[s] <= slot_done_retire;
      end
    end
  end

  assign wake = alloc_valid | slot_done_valid | |head_valid | refill_valid | rel_rd_valid | meta_back;

endmodule
