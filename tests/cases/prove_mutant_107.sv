// Miter of the AXI ingress and a copy of it with one change to the line request queue.
module prove_mutant_107_miter
  import ioca_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_core,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  first,      // before the first clock edge
  input  logic                  checking,   // after a reset edge
  input  logic                  whole,      // check the invariants and every output, not the has-beats alone
  input  logic                  strict,     // compare the has-beats output while the head is empty too
  input  logic                  link_ok,
  input  logic                  ctrl_drain,
  input  logic                  hold,
  input  logic                  axi_awvalid,
  input  logic [AXI_ID_W-1:0]   axi_awid,
  input  logic [ADDR_W-1:0]     axi_awaddr,
  input  logic [7:0]            axi_awlen,
  input  logic [2:0]            axi_awsize,
  input  logic [1:0]            axi_awburst,
  input  logic                  axi_wvalid,
  input  logic [AXI_DATA_W-1:0] axi_wdata,
  input  logic [AXI_STRB_W-1:0] axi_wstrb,
  input  logic                  axi_wlast,
  input  logic                  axi_bready,
  input  logic [BEAT_W-1:0]     slot,
  input  logic [6:0]            free_count,
  input  logic [BEAT_W-1:0]     strobe_slot,
  input  logic                  lreq_pop,
  input  logic                  b_push,
  input  logic [AXI_ID_W-1:0]   b_id,
  input  logic [1:0]            b_resp,
  output logic                  lreq_valid
);

  // OUTPUTS
  typedef struct packed {
    logic                  axi_awready;
    logic                  axi_wready;
    logic                  axi_bvalid;
    logic [AXI_ID_W-1:0]   axi_bid;
    logic [1:0]            axi_bresp;
    logic                  slot_take;
    logic                  bb_we;
    logic [BEAT_W-1:0]     bb_waddr;
    logic [255:0]          bb_wdata;
    logic [31:0]           strobe;
    logic                  lreq_valid;
    logic [LINE_W-1:0]     lreq_addr;
    logic [AXI_ID_W-1:0]   lreq_id;
    logic [BEAT_W-1:0]     lreq_beat0;
    logic [BEAT_W-1:0]     lreq_beat1;
    logic                  lreq_full;
    logic                  lreq_last;
    logic                  lreq_null;
    logic                  b_room;
    logic                  idle;
    logic                  busy;
  } outputs_t;

  outputs_t   gold_out;
  outputs_t   mutant_out;
  logic [1:0] gold_has;
  logic [1:0] mutant_has;

  // BOTH COPIES
  axi_ingress gold (
    .clk, .clk_core, .rst, .scan_en, .link_ok, .ctrl_drain, .hold,
    .axi_awvalid, .axi_awready (gold_out.axi_awready), .axi_awid, .axi_awaddr, .axi_awlen, .axi_awsize,
    .axi_awburst, .axi_wvalid, .axi_wready (gold_out.axi_wready), .axi_wdata, .axi_wstrb, .axi_wlast,
    .axi_bvalid (gold_out.axi_bvalid), .axi_bready, .axi_bid (gold_out.axi_bid), .axi_bresp (gold_out.axi_bresp),
    .slot, .free_count, .slot_take (gold_out.slot_take), .bb_we (gold_out.bb_we),
    .bb_waddr (gold_out.bb_waddr), .bb_wdata (gold_out.bb_wdata), .strobe_slot, .strobe (gold_out.strobe),
    .lreq_valid (gold_out.lreq_valid), .lreq_addr (gold_out.lreq_addr), .lreq_id (gold_out.lreq_id),
    .lreq_has (gold_has), .lreq_beat0 (gold_out.lreq_beat0), .lreq_beat1 (gold_out.lreq_beat1),
    .lreq_full (gold_out.lreq_full), .lreq_last (gold_out.lreq_last), .lreq_null (gold_out.lreq_null), .lreq_pop,
    .b_push, .b_id, .b_resp, .b_room (gold_out.b_room), .idle (gold_out.idle), .busy (gold_out.busy)
  );

  axi_ingress_mutant mutant (
    .clk, .clk_core, .rst, .scan_en, .link_ok, .ctrl_drain, .hold,
    .axi_awvalid, .axi_awready (mutant_out.axi_awready), .axi_awid, .axi_awaddr, .axi_awlen, .axi_awsize,
    .axi_awburst, .axi_wvalid, .axi_wready (mutant_out.axi_wready), .axi_wdata, .axi_wstrb, .axi_wlast,
    .axi_bvalid (mutant_out.axi_bvalid), .axi_bready, .axi_bid (mutant_out.axi_bid),
    .axi_bresp (mutant_out.axi_bresp), .slot, .free_count, .slot_take (mutant_out.slot_take),
    .bb_we (mutant_out.bb_we), .bb_waddr (mutant_out.bb_waddr), .bb_wdata (mutant_out.bb_wdata), .strobe_slot,
    .strobe (mutant_out.strobe), .lreq_valid (mutant_out.lreq_valid), .lreq_addr (mutant_out.lreq_addr),
    .lreq_id (mutant_out.lreq_id), .lreq_has (mutant_has), .lreq_beat0 (mutant_out.lreq_beat0),
    .lreq_beat1 (mutant_out.lreq_beat1), .lreq_full (mutant_out.lreq_full), .lreq_last (mutant_out.lreq_last),
    .lreq_null (mutant_out.lreq_null), .lreq_pop, .b_push, .b_id, .b_resp, .b_room (mutant_out.b_room),
    .idle (mutant_out.idle), .busy (mutant_out.busy)
  );

  assign lreq_valid = gold_out.lreq_valid;

  // EQUAL REGISTERS
  // Every register but the has-beats fields, and the latch of every clock gate.
`define SAME(name) (gold.name == mutant.name)
  logic registers_equal;
  logic latches_equal;

  assign registers_equal = `SAME(awready_q) && `SAME(wready_q) && `SAME(aw_in_valid_q) && `SAME(aw_in_id_q)
      && `SAME(aw_in_addr_q) && `SAME(aw_in_len_q) && `SAME(aw_in_size_q) && `SAME(aw_in_burst_q)
      && `SAME(w_in_valid_q) && `SAME(w_in_data_q) && `SAME(w_in_strb_q) && `SAME(owed_q) && `SAME(aw_count_q)
      && `SAME(aq_ok_q) && `SAME(aq_id_q) && `SAME(aq_addr_q) && `SAME(aq_len_q)
      && `SAME(started_q) && `SAME(next_addr_q) && `SAME(left_q) && `SAME(half_valid_q) && `SAME(half_slot_q)
      && `SAME(half_full_q)
      && `SAME(lq_valid_q) && `SAME(lq_addr_q) && `SAME(lq_id_q) && `SAME(lq_beat0_q) && `SAME(lq_beat1_q)
      && `SAME(lq_full_q) && `SAME(lq_last_q) && `SAME(lq_null_q) && `SAME(lq_count_q)
      && `SAME(bq_id_q) && `SAME(bq_resp_q) && `SAME(bq_count_q) && `SAME(b_room_q) && `SAME(bvalid_q)
      && `SAME(bid_q) && `SAME(bresp_q);

  assign latches_equal = `SAME(u_cg_aw_in.u_cell.enable_latch) && `SAME(u_cg_w_in.u_cell.enable_latch)
      && `SAME(u_cg_aw_queue.u_cell.enable_latch) && `SAME(u_cg_splitter.u_cell.enable_latch)
      && `SAME(u_cg_line_queue.u_cell.enable_latch) && `SAME(u_cg_b_queue.u_cell.enable_latch);

  logic [BEATS-1:0] strobe_rows_equal;
  logic [BEATS-1:0] strobe_latches_equal;

  for (genvar g = 0; g < BEATS; g++) begin : g_rows
    assign strobe_rows_equal[g] = `SAME(g_strobe[g].strobe_r);
    assign strobe_latches_equal[g] = `SAME(g_strobe[g].u_cg_row.u_cell.enable_latch);
  end

  logic       state_equal;
  logic [3:0] has_equal;

  assign state_equal = registers_equal && latches_equal && &strobe_rows_equal && &strobe_latches_equal;

  logic [3:0] places_in_use;
  logic [3:0] in_use_by_count;

  for (genvar q = 0; q < 4; q++) begin : g_places
    assign has_equal[q] = `SAME(lq_has_q[q]);
    assign places_in_use[q] = gold.lq_valid_q[q];
    assign in_use_by_count[q] = 3'(q) < gold.lq_count_q;
  end

  // START
  // Both copies start from the same state, whatever it is. The runs on the has-beats output alone start their
  // flops from zeros instead, which lets the data path drop out of their model, but the has-beats fields are
  // read as a memory and keep an open start.
  always_comb begin
    if (first) begin
      assume (&has_equal);
    end
    if (first && whole) begin
      assume (state_equal);
    end
  end

  // QUEUE INVARIANTS
  // The places in use are those below the count, and a W beat is taken only while the queue, the beat in the
  // input stage and the one that may arrive leave a place for it.
  logic [3:0] count_plus_beats;

  assign count_plus_beats = {1'b0, gold.lq_count_q} + {3'd0, gold.w_in_valid_q} + {3'd0, gold.wready_q};

  always_comb begin
    if (checking && whole) begin
      queue_count: assert (gold.lq_count_q <= 3'd4);
      queue_room: assert (count_plus_beats <= 4'd4);
      queue_places: assert (places_in_use == in_use_by_count);
    end
  end

  // EQUAL STATE
  // Reset leaves the data registers as they were, so the copies must agree on them before it too.
  always_comb begin
    if (whole) begin
      same_state: assert (state_equal);
    end
    if (checking && whole) begin
      same_has_in_use: assert (&(~places_in_use | has_equal));
    end
  end

  // REACH
  // The queue fills and is popped while full, and the extra write leaves the fourth place different.
  always_comb begin
    if (checking) begin
      full_and_popped: cover (gold.lq_count_q == 3'd4 && lreq_pop && gold.u_cg_line_queue.u_cell.enable_latch);
      fourth_place_differs: cover (gold.lq_count_q == 3'd3 && !has_equal[3]);
    end
  end

  // PORTS
  // The has-beats field is compared only while the head is valid, because the tracker reads it only when
  // it takes the head as a new line.
  always_comb begin
    if (checking) begin
      same_outputs: assert (!whole || gold_out == mutant_out);
      same_lreq_has: assert (!gold_out.lreq_valid || gold_has == mutant_has);
      same_lreq_has_empty: assert (!strict || gold_has == mutant_has);
    end
  end

endmodule
