module cre_release (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,
  input  wire          pause,
  input  wire [15:0]   head_valid,
  input  wire [15:0]   head_done,
  input  wire [15:0]   head_err,
  input  wire [15:0]   head_retire,
  input  wire [127:0]  head_tag,
  input  wire [127:0]  head_start,
  input  wire [127:0]  head_lenm1,
  input  wire [63:0]   head_endg,
  input  wire [15:0]   sec_valid,
  input  wire [63:0]   sec_bank0,
  input  wire [127:0]  sec_start,
  input  wire [31:0]   sec_lastk,
  input  wire [63:0]   sec_endg,
  input  wire [15:0]   pop_ok,
  output wire [15:0]   pop,
  output reg  [15:0]   br_valid,
  output wire [7:0]    br_addr,
  input  wire [2047:0] br_data,
  input  wire [15:0]   bank_busy,
  output reg           free_valid,
  output wire [7:0]    free_tag,
  output wire [3:0]    free_stream,
  output wire          free_retire,
  input  wire          rel_ready,
  output reg           rel_valid,
  output wire [511:0]  rel_data,
  output wire [7:0]    rel_tag,
  output wire [3:0]    rel_stream,
  output reg           rel_sop,
  output reg           rel_eop,
  output wire [5:0]    rel_last,
  output reg           rel_err,
  output reg           rel_idle,
  output wire          wake
);

  // output register and skid entries together hold one beat per cycle of the credit loop
  localparam SKID = 5;
  localparam CREDITS = 3'd6;

  // banks of one beat, its granule rotation and whether it is the last
  function [20:0] beat_plan;
    input [7:0] start;
    input [3:0] endg;
    input [1:0] lastk;
    input [3:0] bank0;
    input [1:0] beat;
    reg [3:0]  first;
    reg        last;
    reg [3:0]  final_granule;
    reg [3:0]  span;
    reg [15:0] run;
    reg [3:0]  rotate;
    begin
      first = {start[7:6] + beat, start[5:4]};
      last = (beat == lastk);
      final_granule = last ? endg : first + 4'd3 + {3'd0, |start[3:0]};
      span = final_granule - first;
      run = {11'd0, span > 4'd3, span > 4'd2, span > 4'd1, span > 4'd0, 1'b1};
      rotate = first + bank0;
      beat_plan = {last, rotate, (run << rotate) | (run >> (5'd16 - {1'b0, rotate}))};
    end
  endfunction

  function [15:0] first_one;
    input [15:0] request;
    reg seen;
    integer j;
    begin
      seen = 1'b0;
      for (j = 0; j < 16; j = j + 1) begin
        first_one[j] = request[j] & ~seen;
        seen = seen | request[j];
      end
    end
  endfunction

  // next beat of each stream head
  reg [31:0]  beat;
  wire [255:0] plan_mask;
  wire [63:0]  plan_rotate;
  wire [15:0]  plan_last;
  reg [15:0]  plan_ok;

  reg [20:0] head_next [0:15];
  reg [20:0] sec_first [0:15];
  reg [15:0] conflict;
  reg [1:0]  beat_in;

  always @(*) begin : beat_plans
    integer s;

    for (s = 0; s < 16; s = s + 1) begin
      beat_in = plan_ok[s] ? beat[2*s +: 2] + 2'd1 : 2'd0;
      head_next[s] = beat_plan(head_start[8*s +: 8], head_endg[4*s +: 4], head_lenm1[8*s+6 +: 2], head_tag[8*s +: 4], beat_in);
      sec_first[s] = beat_plan(sec_start[8*s +: 8], sec_endg[4*s +: 4], sec_lastk[2*s +: 2], sec_bank0[4*s +: 4], 2'd0);
      conflict[s] = |(plan_mask[16*s +: 16] & bank_busy);
    end
  end

  // credits and arbitration
  reg [2:0]  credit;
  reg        accepted;
  wire [15:0] last_grant;
  reg [15:0] rr_above;

  wire        allow = ~pause & (|credit | accepted);
  wire [15:0] last_beat = plan_last | head_err;
  wire [15:0] ready = head_valid & head_done & plan_ok & (~last_beat | pop_ok) & (head_err | ~conflict);
  wire [15:0] request = ready & {16{allow}};
  wire [15:0] request_above = request & rr_above;
  wire [15:0] grant = |request_above ? first_one(request_above) : first_one(request);
  wire        issue = |request;

  assign pop = grant & last_beat;

  // streams above the last grant, taken from the registered grant to keep the prefix off the grant path
  reg seen_grant;

  always @(*) begin : grant_above
    integer s;

    seen_grant = 1'b0;
    for (s = 0; s < 16; s = s + 1) begin
      rr_above[s] = seen_grant;
      seen_grant = seen_grant | last_grant[s];
    end
  end

  // fields of the granted head
  reg [15:0] pick_mask;
  reg [7:0]  pick_tag;
  reg [3:0]  pick_stream;
  reg [3:0]  pick_rotate;
  reg [3:0]  pick_shift;
  reg        pick_sop;
  reg        pick_eop;
  reg [5:0]  pick_last;
  reg        pick_err;
  reg        pick_retire;

  always @(*) begin : grant_fields
    integer s;

    pick_mask = 16'd0;
    pick_tag = 8'd0;
    pick_stream = 4'd0;
    pick_rotate = 4'd0;
    pick_shift = 4'd0;
    pick_sop = 1'b0;
    pick_eop = 1'b0;
    pick_last = 6'd0;
    pick_err = 1'b0;
    pick_retire = 1'b0;
    for (s = 0; s < 16; s = s + 1) begin
      pick_mask = pick_mask | ({16{grant[s] & ~head_err[s]}} & plan_mask[16*s +: 16]);
      pick_tag = pick_tag | ({8{grant[s]}} & head_tag[8*s +: 8]);
      pick_stream = pick_stream | ({4{grant[s]}} & s[3:0]);
      pick_rotate = pick_rotate | ({4{grant[s]}} & plan_rotate[4*s +: 4]);
      pick_shift = pick_shift | ({4{grant[s]}} & head_start[8*s +: 4]);
      pick_sop = pick_sop | (grant[s] & ~|beat[2*s +: 2]);
      pick_eop = pick_eop | (grant[s] & last_beat[s]);
      pick_last = pick_last | ({6{grant[s] & ~head_err[s]}} & head_lenm1[8*s +: 6]);
      pick_err = pick_err | (grant[s] & head_err[s]);
      pick_retire = pick_retire | (grant[s] & head_err[s] & head_retire[s]);
    end
  end

  // beat state per stream
  always @(posedge clk) begin : beat_state
    integer s;

    if (rst) begin
      plan_ok <= 16'd0;
      beat <= 32'd0;
    end else begin
      for (s = 0; s < 16; s = s + 1) begin
        if (pop[s]) begin
          plan_ok[s] <= sec_valid[s];
          beat[2*s +: 2] <= 2'd0;
        end else if (grant[s]) begin
          beat[2*s +: 2] <= beat[2*s +: 2] + 2'd1;
        end else if (~plan_ok[s]) begin
          plan_ok[s] <= head_valid[s];
          beat[2*s +: 2] <= 2'd0;
        end
      end
    end
  end

  genvar p;
  generate
    for (p = 0; p < 16; p = p + 1) begin : g_plan
      cre_gated_reg #(
        .WIDTH (21)
      ) u_plan (
        .clk     (clk),
        .en      (pop[p] | grant[p] | ~plan_ok[p]),
        .scan_en (scan_en),
        .d       (pop[p] ? sec_first[p] : head_next[p]),
        .q       ({plan_last[p], plan_rotate[4*p +: 4], plan_mask[16*p +: 16]})
      );
    end
  endgenerate

  cre_gated_reg #(
    .WIDTH (16)
  ) u_last_grant (
    .clk     (clk),
    .en      (rst | issue),
    .scan_en (scan_en),
    .d       (rst ? 16'd0 : grant),
    .q       (last_grant)
  );

  always @(posedge clk) begin
    if (rst) begin
      credit <= CREDITS;
      accepted <= 1'b0;
    end else begin
      credit <= credit - {2'd0, issue} + {2'd0, accepted};
      accepted <= rel_valid & rel_ready;
    end
  end

  // bank read and free
  reg        read_valid;
  wire [7:0] read_tag;
  wire [3:0] read_stream;
  wire [3:0] read_rotate;
  wire [3:0] read_shift;
  wire       read_sop;
  wire       read_eop;
  wire [5:0] read_last;
  wire       read_err;

  always @(posedge clk) begin
    if (rst) begin
      br_valid <= 16'd0;
      read_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      br_valid <= pick_mask;
      read_valid <= issue;
      free_valid <= issue & pick_eop;
    end
  end

  cre_gated_reg #(
    .WIDTH (50)
  ) u_read (
    .clk     (clk),
    .en      (issue),
    .scan_en (scan_en),
    .d       ({pick_retire, pick_stream, pick_tag, pick_err, pick_last, pick_eop, pick_sop, pick_shift, pick_rotate, pick_stream, pick_tag, pick_tag}),
    .q       ({free_retire, free_stream, free_tag, read_err, read_last, read_eop, read_sop, read_shift, read_rotate, read_stream, read_tag, br_addr})
  );

  // macro access and read data register
  reg       wait_valid;
  reg       data_valid;
  reg [7:0] wait_tag;
  reg [7:0] data_tag;
  reg [3:0] wait_stream;
  reg [3:0] data_stream;
  reg [3:0] wait_rotate;
  reg [3:0] data_rotate;
  reg [3:0] wait_shift;
  reg [3:0] data_shift;
  reg       wait_sop;
  reg       data_sop;
  reg       wait_eop;
  reg       data_eop;
  reg [5:0] wait_last;
  reg [5:0] data_last;
  reg       wait_err;
  reg       data_err;

  always @(posedge clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      wait_valid <= read_valid;
      data_valid <= wait_valid;
    end
  end

  always @(posedge clk) begin
    wait_tag <= read_tag;
    wait_stream <= read_stream;
    wait_rotate <= read_rotate;
    wait_shift <= read_shift;
    wait_sop <= read_sop;
    wait_eop <= read_eop;
    wait_last <= read_last;
    wait_err <= read_err;
    data_tag <= wait_tag;
    data_stream <= wait_stream;
    data_rotate <= wait_rotate;
    data_shift <= wait_shift;
    data_sop <= wait_sop;
    data_eop <= wait_eop;
    data_last <= wait_last;
    data_err <= wait_err;
  end

  // granule rotation, first granule of the beat to granule 0
  wire [1527:0] rotate8 = data_rotate[3] ? {br_data[503:0], br_data[2047:1024]} : br_data[1527:0];
  wire [1015:0] rotate4 = data_rotate[2] ? rotate8[1527:512] : rotate8[1015:0];
  wire [759:0]  rotate2 = data_rotate[1] ? rotate4[1015:256] : rotate4[759:0];
  wire [631:0]  rotate1 = data_rotate[0] ? rotate2[759:128] : rotate2[631:0];

  // byte lanes that carry read bytes
  reg [63:0] lane_keep;

  always @(*) begin : lane_select
    integer l;

    for (l = 0; l < 64; l = l + 1) begin
      lane_keep[l] = ~data_err & (~data_eop | (l[5:0] <= data_last));
    end
  end

  reg         pack_valid;
  reg [631:0] pack_granules;
  reg [63:0]  pack_keep;
  reg [7:0]   pack_tag;
  reg [3:0]   pack_stream;
  reg [3:0]   pack_shift;
  reg         pack_sop;
  reg         pack_eop;
  reg [5:0]   pack_last;
  reg         pack_err;

  always @(posedge clk) begin
    if (rst) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= data_valid;
    end
  end

  always @(posedge clk) begin
    pack_granules <= rotate1;
    pack_keep <= lane_keep;
    pack_tag <= data_tag;
    pack_stream <= data_stream;
    pack_shift <= data_shift;
    pack_sop <= data_sop;
    pack_eop <= data_eop;
    pack_last <= data_last;
    pack_err <= data_err;
  end

  // byte shift to lane 0, a shift of at most 15 never reaches the last byte of granule 4
  wire [567:0] shift8 = pack_shift[3] ? pack_granules[631:64] : pack_granules[567:0];
  wire [535:0] shift4 = pack_shift[2] ? shift8[567:32] : shift8[535:0];
  wire [519:0] shift2 = pack_shift[1] ? shift4[535:16] : shift4[519:0];
  wire [511:0] shift1 = pack_shift[0] ? shift2[519:8] : shift2[511:0];

  reg [511:0] packed_data;

  always @(*) begin : lane_mask
    integer l;

    for (l = 0; l < 64; l = l + 1) begin
      packed_data[8*l +: 8] = shift1[8*l +: 8] & {8{pack_keep[l]}};
    end
  end

  wire [532:0] pack_beat = {pack_err, pack_last, pack_eop, pack_sop, pack_stream, pack_tag, packed_data};

  // skid entries behind the output register
  wire [532:0] skid [0:SKID-1];
  reg [2:0]   skid_count;
  reg [2:0]   skid_read;
  reg [2:0]   skid_write;

  // rel_ready goes only to the output register hold and to the accepted flop
  wire take = ~rel_valid | rel_ready;
  wire skid_any = |skid_count;
  wire skid_pop = take & skid_any;
  wire skid_push = pack_valid & ~(take & ~skid_any);
  wire load = take & (skid_any | pack_valid);
  reg [532:0] skid_head;

  always @(*) begin
    case (skid_read)
      3'd0: skid_head = skid[0];
      3'd1: skid_head = skid[1];
      3'd2: skid_head = skid[2];
      3'd3: skid_head = skid[3];
      default: skid_head = skid[4];
    endcase
  end

  wire [532:0] next_beat = skid_any ? skid_head : pack_beat;

  genvar e;
  generate
    for (e = 0; e < SKID; e = e + 1) begin : g_skid
      localparam [2:0] ENTRY = e;

      cre_gated_reg #(
        .WIDTH (533)
      ) u_entry (
        .clk     (clk),
        .en      (pack_valid & (skid_write == ENTRY)),
        .scan_en (scan_en),
        .d       (pack_beat),
        .q       (skid[e])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      skid_count <= 3'd0;
      skid_read <= 3'd0;
      skid_write <= 3'd0;
      rel_valid <= 1'b0;
    end else begin
      skid_count <= skid_count + {2'd0, skid_push} - {2'd0, skid_pop};
      if (skid_pop) begin
        skid_read <= (skid_read == SKID - 1) ? 3'd0 : skid_read + 3'd1;
      end
      if (skid_push) begin
        skid_write <= (skid_write == SKID - 1) ? 3'd0 : skid_write + 3'd1;
      end
      if (take) begin
        rel_valid <= skid_any | pack_valid;
      end
    end
  end

  wire next_err = next_beat[532];
  wire [5:0] next_last = next_beat[531:526];
  wire next_eop = next_beat[525];
  wire next_sop = next_beat[524];
  wire [523:0] next_payload = next_beat[523:0];

  cre_gated_reg #(
    .WIDTH (530)
  ) u_out (
    .clk     (clk),
    .en      (load),
    .scan_en (scan_en),
    .d       ({next_last, next_payload}),
    .q       ({rel_last, rel_stream, rel_tag, rel_data})
  );

  // framing bits are reset, so that no control output is unknown after reset
  always @(posedge clk) begin
    if (rst) begin
      rel_err <= 1'b0;
      rel_eop <= 1'b0;
      rel_sop <= 1'b0;
    end else if (load) begin
      rel_err <= next_err;
      rel_eop <= next_eop;
      rel_sop <= next_sop;
    end
  end

  // idle for pause acknowledge, only claimed while no beat can start
  wire empty = ~read_valid & ~wait_valid & ~data_valid & ~pack_valid & ~rel_valid & ~skid_any;
  wire idle_next = pause & empty;

  always @(posedge clk) begin
    if (rst) begin
      rel_idle <= 1'b0;
    end else begin
      rel_idle <= idle_next;
    end
  end

  assign wake = |head_valid | ~empty | accepted | (credit != CREDITS) | (rel_idle ^ idle_next);

endmodule
