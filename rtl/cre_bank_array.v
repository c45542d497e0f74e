module cre_bank_array (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,
  input  wire [15:0]   bw_valid,
  input  wire [127:0]  bw_addr,
  input  wire [2047:0] bw_data,
  input  wire          end_valid,
  input  wire [7:0]    end_tag,
  input  wire          end_err,
  input  wire          end_retire,
  input  wire [15:0]   br_valid,
  input  wire [7:0]    br_addr,
  output reg  [2047:0] br_data,
  output wire [15:0]   bank_busy,
  output reg           slot_done_valid,
  output reg  [7:0]    slot_done_tag,
  output reg           slot_done_err,
  output reg           slot_done_retire,
  output wire          wake
);

  localparam PENDING = 3;

  wire [2047:0] ram_rdata;
  wire [15:0]   bank_held;
  wire [31:0]   slot_hit;
  wire [31:0]   slot_drained;

  // banks and write buffers
  genvar b;
  generate
    for (b = 0; b < 16; b = b + 1) begin : g_bank
      reg         buf_valid0;
      reg         buf_valid1;
      reg         rd_ptr;
      reg         wr_ptr;
      wire [7:0]   buf_tag0;
      wire [7:0]   buf_tag1;
      wire [127:0] buf_data0;
      wire [127:0] buf_data1;

      wire         read = br_valid[b];
      wire         write = bw_valid[b];
      wire [7:0]   write_tag = bw_addr[8*b +: 8];
      wire [127:0] write_data = bw_data[128*b +: 128];
      wire         held = buf_valid0 | buf_valid1;
      wire         full = buf_valid0 & buf_valid1;

      // a read wins the bank, a held granule goes before a new one
      wire drain = ~read & held;
      wire enter = write & (read | held);

      wire [7:0]   head_tag = rd_ptr ? buf_tag1 : buf_tag0;
      wire [127:0] head_data = rd_ptr ? buf_data1 : buf_data0;

      wire         ram_ce = read | held | write;
      wire         ram_we = ~read & (held | write);
      wire [7:0]   ram_addr = read ? br_addr : (held ? head_tag : write_tag);
      wire [127:0] ram_wdata = held ? head_data : write_data;

      cre_bank_ram u_ram (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (ram_rdata[128*b +: 128])
      );

      always @(posedge clk) begin
        if (rst) begin
          buf_valid0 <= 1'b0;
          buf_valid1 <= 1'b0;
          rd_ptr <= 1'b0;
          wr_ptr <= 1'b0;
        end else begin
          buf_valid0 <= (buf_valid0 & ~(drain & ~rd_ptr)) | (enter & ~wr_ptr);
          buf_valid1 <= (buf_valid1 & ~(drain & rd_ptr)) | (enter & wr_ptr);
          rd_ptr <= rd_ptr ^ drain;
          wr_ptr <= wr_ptr ^ enter;
        end
      end

      cre_gated_reg #(
        .WIDTH (136)
      ) u_buf0 (
        .clk     (clk),
        .en      (enter & ~wr_ptr),
        .scan_en (scan_en),
        .d       ({write_tag, write_data}),
        .q       ({buf_tag0, buf_data0})
      );

      cre_gated_reg #(
        .WIDTH (136)
      ) u_buf1 (
        .clk     (clk),
        .en      (enter & wr_ptr),
        .scan_en (scan_en),
        .d       ({write_tag, write_data}),
        .q       ({buf_tag1, buf_data1})
      );

      // granules of the ending tag still buffered after this edge
      wire stay0 = buf_valid0 & ~(drain & ~rd_ptr);
      wire stay1 = buf_valid1 & ~(drain & rd_ptr);
      wire enter_match = enter & (write_tag == end_tag);

      assign slot_hit[2*b] = (stay0 & (buf_tag0 == end_tag)) | (enter_match & ~wr_ptr);
      assign slot_hit[2*b+1] = (stay1 & (buf_tag1 == end_tag)) | (enter_match & wr_ptr);
      assign slot_drained[2*b] = drain & ~rd_ptr;
      assign slot_drained[2*b+1] = drain & rd_ptr;

      assign bank_held[b] = held;

      // a read now may leave a second granule behind, so a held bank is avoided next
      assign bank_busy[b] = full | (held & read);
    end
  endgenerate

  // read data register
  always @(posedge clk) begin
    br_data <= ram_rdata;
  end

  // ends waiting for their granules to leave the buffers
  reg [PENDING-1:0] pend_valid;
  reg [7:0]         pend_tag [0:PENDING-1];
  reg               pend_err [0:PENDING-1];
  reg               pend_retire [0:PENDING-1];
  reg [31:0]        pend_mask [0:PENDING-1];

  wire [PENDING-1:0] pend_ready;
  genvar p;
  generate
    for (p = 0; p < PENDING; p = p + 1) begin : g_pend
      assign pend_ready[p] = pend_valid[p] & ~|(pend_mask[p] & ~slot_drained);
    end
  endgenerate

  wire arrive_clear = end_valid & ~|slot_hit;

  reg [PENDING-1:0] out_sel;
  reg [PENDING-1:0] alloc_sel;
  reg               found;
  reg               free_found;

  always @(*) begin : pend_select
    integer i;

    out_sel = {PENDING{1'b0}};
    found = 1'b0;
    for (i = 0; i < PENDING; i = i + 1) begin
      if (pend_ready[i] & ~found) begin
        out_sel[i] = 1'b1;
        found = 1'b1;
      end
    end
    alloc_sel = {PENDING{1'b0}};
    free_found = 1'b0;
    for (i = 0; i < PENDING; i = i + 1) begin
      if (~pend_valid[i] & ~free_found) begin
        alloc_sel[i] = 1'b1;
        free_found = 1'b1;
      end
    end
  end

  wire any_ready = |pend_ready;
  wire direct = arrive_clear & ~any_ready;
  wire enqueue = end_valid & ~direct;

  reg [7:0] pend_out_tag;
  reg       pend_out_err;
  reg       pend_out_retire;

  always @(*) begin : pend_output
    integer i;

    pend_out_tag = 8'd0;
    pend_out_err = 1'b0;
    pend_out_retire = 1'b0;
    for (i = 0; i < PENDING; i = i + 1) begin
      pend_out_tag = pend_out_tag | ({8{out_sel[i]}} & pend_tag[i]);
      pend_out_err = pend_out_err | (out_sel[i] & pend_err[i]);
      pend_out_retire = pend_out_retire | (out_sel[i] & pend_retire[i]);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      pend_valid <= {PENDING{1'b0}};
    end else begin
      pend_valid <= (pend_valid & ~out_sel) | (alloc_sel & {PENDING{enqueue}});
    end
  end

  always @(posedge clk) begin : pend_entries
    integer i;

    for (i = 0; i < PENDING; i = i + 1) begin
      if (enqueue & alloc_sel[i]) begin
        pend_tag[i] <= end_tag;
        pend_err[i] <= end_err;
        pend_retire[i] <= end_retire;
        pend_mask[i] <= slot_hit;
      end else begin
        pend_mask[i] <= pend_mask[i] & ~slot_drained;
      end
    end
  end

  // slot complete
  always @(posedge clk) begin
    if (rst) begin
      slot_done_valid <= 1'b0;
    end else begin
      slot_done_valid <= any_ready | direct;
    end
  end

  always @(posedge clk) begin
    if (any_ready) begin
      slot_done_tag <= pend_out_tag;
      slot_done_err <= pend_out_err;
      slot_done_retire <= pend_out_retire;
    end else if (direct) begin
      slot_done_tag <= end_tag;
      slot_done_err <= end_err;
      slot_done_retire <= end_retire;
    end
  end

  assign wake = |bw_valid | end_valid | |br_valid | |bank_held | |pend_valid | slot_done_valid;

endmodule
