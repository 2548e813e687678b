// AXI4 write slave: AW queue, W beats into the beat buffer, line splitter, strobe store and B responses.
module axi_ingress
  import ioca_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_core,
  input  logic                  rst,
  input  logic                  scan_en,

  // CONTROL
  input  logic                  link_ok,
  input  logic                  ctrl_drain,
  input  logic                  hold,

  // AXI4 PORTS
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [AXI_ID_W-1:0]   axi_awid,
  input  logic [ADDR_W-1:0]     axi_awaddr,
  input  logic [7:0]            axi_awlen,
  input  logic [2:0]            axi_awsize,
  input  logic [1:0]            axi_awburst,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [AXI_DATA_W-1:0] axi_wdata,
  input  logic [AXI_STRB_W-1:0] axi_wstrb,
  input  logic                  axi_wlast,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [AXI_ID_W-1:0]   axi_bid,
  output logic [1:0]            axi_bresp,

  // BEAT BUFFER
  input  logic [BEAT_W-1:0]     slot,
  input  logic [6:0]            free_count,
  output logic                  slot_take,
  output logic                  bb_we,
  output logic [BEAT_W-1:0]     bb_waddr,
  output logic [255:0]          bb_wdata,

  // STROBE STORE READS
  input  logic [BEAT_W-1:0]     strobe_slot,
  output logic [31:0]           strobe,

  // LINE REQUEST QUEUE HEAD
  output logic                  lreq_valid,
  output logic [LINE_W-1:0]     lreq_addr,
  output logic [AXI_ID_W-1:0]   lreq_id,
  output logic [1:0]            lreq_has,
  output logic [BEAT_W-1:0]     lreq_beat0,
  output logic [BEAT_W-1:0]     lreq_beat1,
  output logic                  lreq_full,
  output logic                  lreq_last,
  output logic                  lreq_null,
  input  logic                  lreq_pop,

  // B RESPONSES
  input  logic                  b_push,
  input  logic [AXI_ID_W-1:0]   b_id,
  input  logic [1:0]            b_resp,
  output logic                  b_room,

  output logic                  idle,
  output logic                  busy
);

  localparam int AW_DEPTH = 4;
  localparam int LINE_DEPTH = 4;
  localparam int B_DEPTH = 4;
  localparam int BEAT_ADDR_W = ADDR_W - 5;

  // INPUT STAGE
  logic                  awready_q;
  logic                  wready_q;
  logic                  aw_in_valid_q;
  logic [AXI_ID_W-1:0]   aw_in_id_q;
  logic [ADDR_W-1:0]     aw_in_addr_q;
  logic [7:0]            aw_in_len_q;
  logic [2:0]            aw_in_size_q;
  logic [1:0]            aw_in_burst_q;
  logic                  w_in_valid_q;
  logic [255:0]          w_in_data_q;
  logic [31:0]           w_in_strb_q;
  logic                  aw_take;
  logic                  w_take;
  logic [9:0]            owed_q;                 // W beats still due to accepted bursts
  logic [9:0]            owed_after;
  logic [2:0]            aw_count_q;

  // AW QUEUE
  logic                  aq_ok_q [AW_DEPTH];     // burst is supported
  logic [AXI_ID_W-1:0]   aq_id_q [AW_DEPTH];
  logic [BEAT_ADDR_W-1:0] aq_addr_q [AW_DEPTH];  // addr[51:5]
  logic [7:0]            aq_len_q [AW_DEPTH];
  logic                  aq_pop;
  logic [2:0]            aq_write;
  logic                  aw_supported;

  // SPLITTER
  logic                  started_q;              // head burst has taken a beat
  logic [BEAT_ADDR_W-1:0] next_addr_q;
  logic [7:0]            left_q;
  logic                  half_valid_q;           // first half of a line held
  logic [BEAT_W-1:0]     half_slot_q;
  logic                  half_full_q;
  logic [BEAT_ADDR_W-1:0] beat_addr;
  logic [7:0]            beat_left;
  logic                  beat_last;
  logic                  beat_ok;
  logic                  beat_store;
  logic                  emit;
  logic [LINE_W-1:0]     emit_addr;
  logic [1:0]            emit_has;
  logic [BEAT_W-1:0]     emit_beat0;
  logic [BEAT_W-1:0]     emit_beat1;
  logic                  emit_full;
  logic                  emit_null;

  // LINE REQUEST QUEUE
  logic                  lq_valid_q [LINE_DEPTH];
  logic [LINE_W-1:0]     lq_addr_q [LINE_DEPTH];
  logic [AXI_ID_W-1:0]   lq_id_q [LINE_DEPTH];
  logic [1:0]            lq_has_q [LINE_DEPTH];
  logic [BEAT_W-1:0]     lq_beat0_q [LINE_DEPTH];
  logic [BEAT_W-1:0]     lq_beat1_q [LINE_DEPTH];
  logic                  lq_full_q [LINE_DEPTH];
  logic                  lq_last_q [LINE_DEPTH];
  logic                  lq_null_q [LINE_DEPTH];
  logic [2:0]            lq_count_q;
  logic [2:0]            lq_write;

  // STROBE STORE
  logic [31:0]           strobe_q [BEATS];

  // B PATH
  logic [AXI_ID_W-1:0]   bq_id_q [B_DEPTH];
  logic [1:0]            bq_resp_q [B_DEPTH];
  logic [2:0]            bq_count_q;
  logic                  b_room_q;
  logic                  bvalid_q;
  logic [AXI_ID_W-1:0]   bid_q;
  logic [1:0]            bresp_q;

  // AW INPUT STAGE
  assign aw_take = axi_awvalid && awready_q;

  logic gclk_aw_in;

  clock_gate u_cg_aw_in (
    .clk         (clk),
    .enable      (aw_take | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_aw_in)
  );

  always_ff @(posedge gclk_aw_in) begin
    aw_in_id_q <= axi_awid;
    aw_in_addr_q <= axi_awaddr;
    aw_in_len_q <= axi_awlen;
    aw_in_size_q <= axi_awsize;
    aw_in_burst_q <= axi_awburst;
  end

  // W INPUT STAGE
  assign w_take = axi_wvalid && wready_q;

  logic gclk_w_in;

  clock_gate u_cg_w_in (
    .clk         (clk),
    .enable      (w_take | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_w_in)
  );

  always_ff @(posedge gclk_w_in) begin
    w_in_data_q <= axi_wdata;
    w_in_strb_q <= axi_wstrb;
  end

  // READY
  // The readies are registered, so each leaves room for the transfer it may
  // take in this cycle on top of those already in the input stage.
  assign owed_after = owed_q + (aw_in_valid_q ? {2'd0, aw_in_len_q} + 10'd1 : 10'd0)
                      - {9'd0, w_in_valid_q};

  logic awready_next;
  logic wready_next;

  assign awready_next = link_ok && !ctrl_drain && !hold
                        && {1'b0, aw_count_q} + {3'd0, aw_in_valid_q} + {3'd0, awready_q} < 4'(AW_DEPTH);
  assign wready_next = link_ok && !hold
                       && owed_after > {9'd0, wready_q}
                       && free_count > {5'd0, w_in_valid_q} + {5'd0, wready_q}
                       && {1'b0, lq_count_q} + {3'd0, w_in_valid_q} + {3'd0, wready_q} < 4'(LINE_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      aw_in_valid_q <= 1'b0;
      w_in_valid_q <= 1'b0;
      owed_q <= '0;
    end else begin
      awready_q <= awready_next;
      wready_q <= wready_next;
      aw_in_valid_q <= aw_take;
      w_in_valid_q <= w_take;
      owed_q <= owed_after;
    end
  end

  assign axi_awready = awready_q && !rst;
  assign axi_wready = wready_q && !rst;

  // AW QUEUE
  // A burst is supported when it is INCR of 32-byte beats, aligned to a beat
  // and inside one 4 KB page.
  assign aw_supported = aw_in_burst_q == AXI_BURST_INCR && aw_in_size_q == AXI_SIZE_32B
                        && aw_in_addr_q[4:0] == 5'd0
                        && {2'b0, aw_in_addr_q[11:5]} + {1'b0, aw_in_len_q} <= 9'd127;
  assign aq_write = aw_count_q - {2'd0, aq_pop};

  logic gclk_aw_queue;

  clock_gate u_cg_aw_queue (
    .clk         (clk_core),
    .enable      (aq_pop | aw_in_valid_q | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_aw_queue)
  );

  always_ff @(posedge gclk_aw_queue) begin
    if (rst) begin
      aw_count_q <= '0;
    end else begin
      aw_count_q <= aq_write + {2'd0, aw_in_valid_q};
    end
    for (int q = 0; q < AW_DEPTH; q++) begin
      if (aq_pop && q < AW_DEPTH - 1) begin
        aq_ok_q[q] <= aq_ok_q[q+1];
        aq_id_q[q] <= aq_id_q[q+1];
        aq_addr_q[q] <= aq_addr_q[q+1];
        aq_len_q[q] <= aq_len_q[q+1];
      end
      if (aw_in_valid_q && aq_write == 3'(q)) begin
        aq_ok_q[q] <= aw_supported;
        aq_id_q[q] <= aw_in_id_q;
        aq_addr_q[q] <= aw_in_addr_q[ADDR_W-1:5];
        aq_len_q[q] <= aw_in_len_q;
      end
    end
  end

  // SPLITTER
  // Each W beat belongs to the burst at the head of the AW queue. Two beats of
  // one line, or a lone beat at either end of a burst, make one line request.
  assign beat_addr = started_q ? next_addr_q : aq_addr_q[0];
  assign beat_left = started_q ? left_q : aq_len_q[0];
  assign beat_last = beat_left == 8'd0;
  assign beat_ok = aq_ok_q[0];
  assign beat_store = w_in_valid_q && beat_ok;
  assign aq_pop = w_in_valid_q && beat_last;

  always_comb begin
    emit = 1'b0;
    emit_addr = beat_addr[BEAT_ADDR_W-1:1];
    emit_has = 2'b01;
    emit_beat0 = slot;
    emit_beat1 = slot;
    emit_full = 1'b0;
    emit_null = !beat_ok;
    if (w_in_valid_q && !beat_ok) begin
      emit = beat_last;
    end else if (w_in_valid_q && beat_addr[0]) begin
      emit = 1'b1;
      emit_has = {1'b1, half_valid_q};
      emit_beat0 = half_slot_q;
      emit_full = half_valid_q && half_full_q && &w_in_strb_q;
    end else if (w_in_valid_q) begin
      emit = beat_last;
    end
  end

  logic gclk_splitter;

  clock_gate u_cg_splitter (
    .clk         (clk_core),
    .enable      (w_in_valid_q | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_splitter)
  );

  always_ff @(posedge gclk_splitter) begin
    if (rst) begin
      started_q <= 1'b0;
      half_valid_q <= 1'b0;
    end else if (w_in_valid_q) begin
      started_q <= !beat_last;
      next_addr_q <= beat_addr + 1'b1;
      left_q <= beat_left - 1'b1;
      half_valid_q <= beat_ok && !beat_addr[0] && !beat_last;
      half_slot_q <= slot;
      half_full_q <= &w_in_strb_q;
    end
  end

  // BEAT BUFFER WRITE
  assign slot_take = beat_store;
  assign bb_we = beat_store;
  assign bb_waddr = slot;
  assign bb_wdata = w_in_data_q;

  // STROBE STORE
  // Each beat slot's strobes sit behind their own gate.
  for (genvar g = 0; g < BEATS; g++) begin : g_strobe
    logic gclk_row;

    clock_gate u_cg_row (
      .clk         (clk_core),
      .enable      ((beat_store && slot == BEAT_W'(g)) | rst),
      .test_enable (scan_en),
      .gated_clk   (gclk_row)
    );

    logic [31:0] strobe_r;

    always_ff @(posedge gclk_row) begin
      strobe_r <= w_in_strb_q;
    end

    assign strobe_q[g] = strobe_r;
  end

  assign strobe = strobe_q[strobe_slot];

  // LINE REQUEST QUEUE
  assign lq_write = lq_count_q - {2'd0, lreq_pop};

  logic gclk_line_queue;

  clock_gate u_cg_line_queue (
    .clk         (clk_core),
    .enable      (lreq_pop | emit | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_line_queue)
  );

  always_ff @(posedge gclk_line_queue) begin
    if (rst) begin
      lq_count_q <= '0;
      for (int q = 0; q < LINE_DEPTH; q++) begin
        lq_valid_q[q] <= 1'b0;
      end
    end else begin
      lq_count_q <= lq_write + {2'd0, emit};
      for (int q = 0; q < LINE_DEPTH; q++) begin
        if (lreq_pop) begin
          if (q < LINE_DEPTH - 1) begin
            lq_valid_q[q] <= lq_valid_q[q+1];
            lq_addr_q[q] <= lq_addr_q[q+1];
            lq_id_q[q] <= lq_id_q[q+1];
            lq_has_q[q] <= lq_has_q[q+1];
            lq_beat0_q[q] <= lq_beat0_q[q+1];
            lq_beat1_q[q] <= lq_beat1_q[q+1];
            lq_full_q[q] <= lq_full_q[q+1];
            lq_last_q[q] <= lq_last_q[q+1];
            lq_null_q[q] <= lq_null_q[q+1];
          end else begin
            lq_valid_q[q] <= 1'b0;
          end
        end
        if (emit && lq_write == 3'(q)) begin
          lq_valid_q[q] <= 1'b1;
          lq_addr_q[q] <= emit_addr;
          lq_id_q[q] <= aq_id_q[0];
          lq_has_q[q] <= emit_has;
          lq_beat0_q[q] <= emit_beat0;
          lq_beat1_q[q] <= emit_beat1;
          lq_full_q[q] <= emit_full;
          lq_last_q[q] <= beat_last;
          lq_null_q[q] <= emit_null;
        end
      end
    end
  end

  assign lreq_valid = lq_valid_q[0];
  assign lreq_addr = lq_addr_q[0];
  assign lreq_id = lq_id_q[0];
  assign lreq_has = lq_has_q[0];
  assign lreq_beat0 = lq_beat0_q[0];
  assign lreq_beat1 = lq_beat1_q[0];
  assign lreq_full = lq_full_q[0];
  assign lreq_last = lq_last_q[0];
  assign lreq_null = lq_null_q[0];

  // B RESPONSES
  // Merges commit in order per ID, so the queue keeps commit order.
  // The room flag is registered from the next count, because the tracker's
  // commit pick reads it early in the cycle.
  logic       b_pop;
  logic [2:0] bq_write;
  logic [2:0] bq_next;

  assign b_pop = bq_count_q != 3'd0 && (!bvalid_q || axi_bready);
  assign bq_write = bq_count_q - {2'd0, b_pop};
  assign bq_next = bq_write + {2'd0, b_push};
  assign b_room = b_room_q;

  logic gclk_b_queue;

  clock_gate u_cg_b_queue (
    .clk         (clk_core),
    .enable      (b_pop | b_push | (bvalid_q & axi_bready) | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_b_queue)
  );

  always_ff @(posedge gclk_b_queue) begin
    if (rst) begin
      bq_count_q <= '0;
      b_room_q <= 1'b1;
      bvalid_q <= 1'b0;
    end else begin
      bq_count_q <= bq_next;
      b_room_q <= bq_write < 3'(B_DEPTH - 1) || (bq_write == 3'(B_DEPTH - 1) && !b_push);
      if (b_pop) begin
        bvalid_q <= 1'b1;
      end else if (axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
    if (rst) begin
      bid_q <= '0;
      bresp_q <= '0;
    end else if (b_pop) begin
      bid_q <= bq_id_q[0];
      bresp_q <= bq_resp_q[0];
    end
    for (int q = 0; q < B_DEPTH; q++) begin
      if (b_pop && q < B_DEPTH - 1) begin
        bq_id_q[q] <= bq_id_q[q+1];
        bq_resp_q[q] <= bq_resp_q[q+1];
      end
      if (b_push && bq_write == 3'(q)) begin
        bq_id_q[q] <= b_id;
        bq_resp_q[q] <= b_resp;
      end
    end
  end

  assign axi_bvalid = bvalid_q && !rst;
  assign axi_bid = bid_q;
  assign axi_bresp = bresp_q;

  assign idle = aw_count_q == 3'd0 && !aw_in_valid_q && owed_q == '0 && !w_in_valid_q
                && lq_count_q == 3'd0 && !half_valid_q;
  assign busy = !idle || bq_count_q != 3'd0 || bvalid_q;

endmodule
