// Coherent I/O write agent between one root-complex AXI4 port and the coherent fabric.
module ioca
  import ioca_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  // CLOCKS AND RESETS
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  apb_clk,
  input  logic                  apb_rst_n,

  // AXI4 WRITE SLAVE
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

  // FABRIC REQUEST OUT
  output logic                  fab_req_valid,
  output logic [2:0]            fab_req_opcode,
  output logic [LINE_W-1:0]     fab_req_addr,
  output logic [TXN_W-1:0]      fab_req_txn,
  input  logic                  fab_req_credit,

  // FABRIC RESPONSE OUT
  output logic                  fab_rsp_out_valid,
  output logic [2:0]            fab_rsp_out_opcode,
  output logic [SNP_ID_W-1:0]   fab_rsp_out_id,
  input  logic                  fab_rsp_out_credit,

  // FABRIC DATA OUT
  output logic                  fab_dat_out_valid,
  output logic [255:0]          fab_dat_out_data,
  output logic [31:0]           fab_dat_out_be,
  output logic [5:0]            fab_dat_out_id,
  output logic                  fab_dat_out_snp,
  output logic                  fab_dat_out_beat,
  input  logic                  fab_dat_out_credit,

  // FABRIC SNOOP IN
  input  logic                  fab_snp_valid,
  input  logic [1:0]            fab_snp_opcode,
  input  logic [LINE_W-1:0]     fab_snp_addr,
  input  logic [SNP_ID_W-1:0]   fab_snp_id,
  output logic                  fab_snp_credit,

  // FABRIC RESPONSE IN
  input  logic                  fab_rsp_in_valid,
  input  logic [1:0]            fab_rsp_in_opcode,
  input  logic [TXN_W-1:0]      fab_rsp_in_txn,
  output logic                  fab_rsp_in_credit,

  // FABRIC DATA IN
  input  logic                  fab_dat_in_valid,
  input  logic [255:0]          fab_dat_in_data,
  input  logic [TXN_W-1:0]      fab_dat_in_txn,
  input  logic                  fab_dat_in_beat,
  output logic                  fab_dat_in_credit,

  // FABRIC LINK
  output logic                  fab_link_up,
  input  logic                  fab_link_ack,

  // APB SLAVE
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // TEST
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out,
  input  logic                  mbist_start,
  output logic                  mbist_done,
  output logic                  mbist_fail
);

  // CLOCKS AND RESETS
  logic                     rst_n_sync;
  logic                     apb_rst_n_sync;
  logic                     rst;
  logic                     clk_core;
  logic                     root_enable;

  // STATUS
  logic                     link_ok;
  logic                     ctrl_drain;
  logic                     ctrl_itom_off;
  logic                     clear_done;
  logic                     clearing;
  logic                     walk_done;
  logic                     drained;
  logic                     ingress_idle;
  logic                     ingress_busy;
  logic                     lookup_busy;
  logic                     tracker_busy;
  logic                     merge_busy;
  logic                     link_busy;
  logic                     link_quiet;
  logic                     snoop_pending;
  logic                     evict_empty;
  logic                     tracker_empty;
  logic                     tracker_lines_empty;

  // MBIST
  logic                     mbist_start_apb;
  logic                     mbist_busy;
  logic                     mbist_run_end;
  logic [3:0]               mbist_fail_macro;
  logic [11:0]              bist_sel;
  logic                     bist_ce;
  logic                     bist_we;
  logic [7:0]               bist_addr;
  logic                     bist_data;
  logic                     bist_check;
  logic                     bist_expect;
  logic [11:0]              bist_err;

  // EVENTS
  logic                     ev_line_merged;
  logic                     ev_snoop;
  logic                     ev_writeback;
  logic                     ev_axi_error;

  // BEAT BUFFER
  logic [BEAT_W-1:0]        slot;
  logic [6:0]               free_count;
  logic                     slot_take;
  logic [BEATS-1:0]         beat_release;
  logic                     bb_we;
  logic [BEAT_W-1:0]        bb_waddr;
  logic [255:0]             bb_wdata;
  logic                     bb_re;
  logic [BEAT_W-1:0]        bb_raddr;
  logic [255:0]             bb_rdata;
  logic [BEAT_W-1:0]        strobe_slot;
  logic [31:0]              strobe;
  logic [1:0]               beat_release_count;

  // LINE REQUESTS
  logic                     lreq_valid;
  logic [LINE_W-1:0]        lreq_addr;
  logic [AXI_ID_W-1:0]      lreq_id;
  logic [1:0]               lreq_has;
  logic [BEAT_W-1:0]        lreq_beat0;
  logic [BEAT_W-1:0]        lreq_beat1;
  logic                     lreq_full;
  logic                     lreq_last;
  logic                     lreq_null;
  logic                     lreq_pop;
  logic                     b_push;
  logic [AXI_ID_W-1:0]      b_id;
  logic [1:0]               b_resp;
  logic                     b_room;

  // SNOOPS
  logic                     snp_head_valid;
  logic [1:0]               snp_head_opcode;
  logic [LINE_W-1:0]        snp_head_addr;
  logic [SNP_ID_W-1:0]      snp_head_id;
  logic                     snp_pop;
  logic                     rsp_push;
  logic [2:0]               rsp_opcode;
  logic [SNP_ID_W-1:0]      rsp_id;
  logic                     snp_rsp_valid;
  logic [2:0]               snp_rsp_opcode;
  logic [SNP_ID_W-1:0]      snp_rsp_id;
  logic                     snp_rsp_taken;

  // LOOKUP AND TRACKER
  logic                     replay_valid;
  logic                     replay_pending;
  logic                     l2_gate;
  logic [TXN_W-1:0]         replay_entry;
  logic [LINE_W-1:0]        replay_addr;
  logic                     replay_held;
  logic [WAY_W-1:0]         replay_way;
  logic                     replay_take;
  logic                     alloc_valid;
  logic [TXN_W-1:0]         alloc_entry;
  logic                     payload_busy;
  logic [3:0]               job_space;
  logic                     l0_fire;
  logic [2:0]               l0_kind;
  logic [LINE_W-1:0]        l0_addr;
  logic [TXN_W-1:0]         l0_entry;
  logic                     blk_valid;
  logic [TXN_W-1:0]         blk_entry;
  logic                     blk_victim_side;
  logic                     snp_ent_valid;
  logic [TXN_W-1:0]         snp_ent_entry;
  logic [2:0]               snp_ent_class;
  logic [WAY_W-1:0]         snp_ent_way;
  logic                     snp_vic_valid;
  logic [TXN_W-1:0]         snp_vic_entry;
  logic                     snp_vic_dirty;
  logic [WAY_W-1:0]         snp_vic_way;
  logic                     l2_valid;
  logic [2:0]               l2_kind;
  logic [TXN_W-1:0]         l2_entry;
  logic [2:0]               l2_outcome;
  logic [2:0]               l2_prior;
  logic [WAY_W-1:0]         l2_way;
  logic                     l2_vic_valid;
  logic                     l2_vic_dirty;
  logic [TAG_W-1:0]         l2_vic_tag;
  logic [TXN_W-1:0]         l2_blk_entry;
  logic                     l2_blk_victim_side;
  logic                     l2_snp_update;
  logic [TXN_W-1:0]         l2_snp_entry;
  logic [2:0]               l2_snp_class;
  logic [TRACKER_DEPTH-1:0] vic_read_done;
  logic [TRACKER_DEPTH-1:0] vic_req_sent;
  logic                     release_valid;
  logic [SLOT_W-1:0]        release_slot;

  // READ JOBS AND WRITE-BACK BUFFER
  logic                     job_push;
  logic                     job_kind;
  logic [SLOT_W-1:0]        job_slot;
  logic [TXN_W-1:0]         job_txn;
  logic [SNP_ID_W-1:0]      job_snoop_id;
  logic                     job_partial;
  logic [2:0]               job_seq;
  logic [2:0]               attach_seq;
  logic [2:0]               cap_seq;
  logic                     rsp_data;
  logic [2:0]               data_sent;
  logic                     attach_valid;
  logic [TXN_W-1:0]         attach_txn;
  logic [SNP_ID_W-1:0]      attach_id;
  logic                     attach_ok;
  logic                     buf_free;
  logic                     cap_alloc;
  logic [1:0]               cap_valid;
  logic                     cap_kind;
  logic [TXN_W-1:0]         cap_txn;
  logic [SNP_ID_W-1:0]      cap_snoop_id;
  logic [511:0]             cap_data;
  logic [63:0]              cap_be;
  logic                     job_pop;
  logic                     snoop_job_done;
  logic [1:0]               snp_credit_returns;
  logic [3:0]               job_slot_wait;
  logic                     vread_done_valid;
  logic [TXN_W-1:0]         vread_done_txn;

  // FABRIC REQUESTS AND RESPONSES
  logic                     req_valid;
  logic [2:0]               req_opcode;
  logic [LINE_W-1:0]        req_addr;
  logic [TXN_W-1:0]         req_txn;
  logic                     req_ready;
  logic                     ack_valid;
  logic [TXN_W-1:0]         ack_txn;
  logic                     ack_taken;
  logic                     dout_valid;
  logic [255:0]             dout_data;
  logic [31:0]              dout_be;
  logic [5:0]               dout_id;
  logic                     dout_snp;
  logic                     dout_beat;
  logic                     dout_taken;
  logic                     rsp_in_valid;
  logic [1:0]               rsp_in_opcode;
  logic [TXN_W-1:0]         rsp_in_txn;

  // FILLS AND MERGES
  logic                     fill_valid;
  logic [255:0]             fill_data;
  logic [TXN_W-1:0]         fill_txn;
  logic                     fill_beat;
  logic [SLOT_W-1:0]        fill_slot;
  logic                     fill_merge;
  logic [27:0]              fill_payload;
  logic                     fill_done_valid;
  logic [TXN_W-1:0]         fill_done_entry;
  logic                     fill_done_beat;
  logic                     fill_done_merged;
  logic                     mreq_valid;
  logic [TXN_W-1:0]         mreq_entry;
  logic [SLOT_W-1:0]        mreq_slot;
  logic [27:0]              mreq_payload;
  logic [1:0]               mreq_mask;
  logic                     mreq_full;
  logic                     mreq_take;
  logic                     merge_done_valid;
  logic [TXN_W-1:0]         merge_done_entry;
  logic [SLOT_W-1:0]        read_slot;
  logic                     read_slot_queued;
  logic                     bvc_valid;
  logic [SLOT_W-1:0]        bvc_slot;
  logic                     bvc_done;

  // RESET SYNCHRONIZERS
  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  reset_sync u_apb_rst_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n_sync)
  );

  assign rst = !rst_n_sync;

  // ROOT CLOCK GATE
  // Everything but the input stage, the APB crossing and the MBIST controller
  // stops while the agent has no work. The input stage wakes it a cycle after
  // the first transfer.
  assign root_enable = ingress_busy || lookup_busy || tracker_busy || merge_busy || link_busy
                       || snoop_pending || !evict_empty || mbist_busy || mbist_run_end;

  clock_gate u_cg_root (
    .clk         (clk),
    .enable      (root_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_core)
  );

  // AXI INGRESS
  axi_ingress u_axi_ingress (
    .clk               (clk),
    .clk_core          (clk_core),
    .rst               (rst),
    .scan_en           (scan_en),
    .link_ok           (link_ok),
    .ctrl_drain        (ctrl_drain),
    .hold              (mbist_busy | clearing),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .slot              (slot),
    .free_count        (free_count),
    .slot_take         (slot_take),
    .bb_we             (bb_we),
    .bb_waddr          (bb_waddr),
    .bb_wdata          (bb_wdata),
    .strobe_slot       (strobe_slot),
    .strobe            (strobe),
    .lreq_valid        (lreq_valid),
    .lreq_addr         (lreq_addr),
    .lreq_id           (lreq_id),
    .lreq_has          (lreq_has),
    .lreq_beat0        (lreq_beat0),
    .lreq_beat1        (lreq_beat1),
    .lreq_full         (lreq_full),
    .lreq_last         (lreq_last),
    .lreq_null         (lreq_null),
    .lreq_pop          (lreq_pop),
    .b_push            (b_push),
    .b_id              (b_id),
    .b_resp            (b_resp),
    .b_room            (b_room),
    .idle              (ingress_idle),
    .busy              (ingress_busy)
  );

  // BEAT BUFFER
  beat_buffer u_beat_buffer (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .slot         (slot),
    .free_count   (free_count),
    .slot_take    (slot_take),
    .release_mask (beat_release),
    .release_count (beat_release_count),
    .we           (bb_we),
    .waddr        (bb_waddr),
    .wdata        (bb_wdata),
    .re           (bb_re),
    .raddr        (bb_raddr),
    .rdata        (bb_rdata),
    .bist_sel     (bist_sel[9:6]),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_err     (bist_err[9:6])
  );

  // LOOKUP
  lookup #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_lookup (
    .clk                (clk_core),
    .rst                (rst),
    .scan_en            (scan_en),
    .link_ok            (link_ok),
    .mbist_busy         (mbist_busy),
    .mbist_run_end      (mbist_run_end),
    .ctrl_drain         (ctrl_drain),
    .drain_quiet        (ingress_idle & tracker_lines_empty),
    .clear_done         (clear_done),
    .clearing           (clearing),
    .walk_done          (walk_done),
    .busy               (lookup_busy),
    .snp_valid          (snp_head_valid),
    .snp_opcode         (snp_head_opcode),
    .snp_addr           (snp_head_addr),
    .snp_id             (snp_head_id),
    .snp_pop            (snp_pop),
    .lreq_valid         (lreq_valid),
    .lreq_addr          (lreq_addr),
    .lreq_null          (lreq_null),
    .lreq_pop           (lreq_pop),
    .replay_valid       (replay_valid),
    .replay_pending     (replay_pending),
    .replay_entry       (replay_entry),
    .replay_addr        (replay_addr),
    .replay_held        (replay_held),
    .replay_way         (replay_way),
    .replay_take        (replay_take),
    .alloc_valid        (alloc_valid),
    .alloc_entry        (alloc_entry),
    .payload_busy       (payload_busy),
    .job_space          (job_space),
    .l0_fire            (l0_fire),
    .l0_kind            (l0_kind),
    .l0_addr            (l0_addr),
    .l0_entry           (l0_entry),
    .blk_valid          (blk_valid),
    .blk_entry          (blk_entry),
    .blk_victim_side    (blk_victim_side),
    .snp_ent_valid      (snp_ent_valid),
    .snp_ent_entry      (snp_ent_entry),
    .snp_ent_class      (snp_ent_class),
    .snp_ent_way        (snp_ent_way),
    .snp_vic_valid      (snp_vic_valid),
    .snp_vic_entry      (snp_vic_entry),
    .snp_vic_dirty      (snp_vic_dirty),
    .snp_vic_way        (snp_vic_way),
    .l2_valid           (l2_valid),
    .l2_kind            (l2_kind),
    .l2_entry           (l2_entry),
    .l2_outcome         (l2_outcome),
    .l2_prior           (l2_prior),
    .l2_way             (l2_way),
    .l2_vic_valid       (l2_vic_valid),
    .l2_vic_dirty       (l2_vic_dirty),
    .l2_vic_tag         (l2_vic_tag),
    .l2_blk_entry       (l2_blk_entry),
    .l2_blk_victim_side (l2_blk_victim_side),
    .l2_gate            (l2_gate),
    .l2_snp_update      (l2_snp_update),
    .l2_snp_entry       (l2_snp_entry),
    .l2_snp_class       (l2_snp_class),
    .vic_read_done      (vic_read_done),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .job_push           (job_push),
    .job_kind           (job_kind),
    .job_slot           (job_slot),
    .job_txn            (job_txn),
    .job_snoop_id       (job_snoop_id),
    .job_partial        (job_partial),
    .job_seq            (job_seq),
    .attach_valid       (attach_valid),
    .attach_txn         (attach_txn),
    .attach_id          (attach_id),
    .attach_seq         (attach_seq),
    .attach_ok          (attach_ok),
    .rsp_push           (rsp_push),
    .rsp_opcode         (rsp_opcode),
    .rsp_id             (rsp_id),
    .rsp_data           (rsp_data),
    .bist_sel           (bist_sel[5]),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_check         (bist_check),
    .bist_expect        (bist_expect),
    .bist_err           (bist_err[5])
  );

  // TRACKER
  tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk                (clk_core),
    .rst                (rst),
    .scan_en            (scan_en),
    .lreq_id            (lreq_id),
    .lreq_has           (lreq_has),
    .lreq_beat0         (lreq_beat0),
    .lreq_beat1         (lreq_beat1),
    .lreq_full          (lreq_full),
    .ctrl_itom_off      (ctrl_itom_off),
    .lreq_last          (lreq_last),
    .alloc_valid        (alloc_valid),
    .alloc_entry        (alloc_entry),
    .payload_busy       (payload_busy),
    .l0_fire            (l0_fire),
    .l0_kind            (l0_kind),
    .l0_addr            (l0_addr),
    .l0_entry           (l0_entry),
    .blk_valid          (blk_valid),
    .blk_entry          (blk_entry),
    .blk_victim_side    (blk_victim_side),
    .snp_ent_valid      (snp_ent_valid),
    .snp_ent_entry      (snp_ent_entry),
    .snp_ent_class      (snp_ent_class),
    .snp_ent_way        (snp_ent_way),
    .snp_vic_valid      (snp_vic_valid),
    .snp_vic_entry      (snp_vic_entry),
    .snp_vic_dirty      (snp_vic_dirty),
    .snp_vic_way        (snp_vic_way),
    .l2_valid           (l2_valid),
    .l2_kind            (l2_kind),
    .l2_entry           (l2_entry),
    .l2_outcome         (l2_outcome),
    .l2_prior           (l2_prior),
    .l2_way             (l2_way),
    .l2_vic_valid       (l2_vic_valid),
    .l2_vic_dirty       (l2_vic_dirty),
    .l2_vic_tag         (l2_vic_tag),
    .l2_blk_entry       (l2_blk_entry),
    .l2_blk_victim_side (l2_blk_victim_side),
    .l2_gate            (l2_gate),
    .l2_snp_update      (l2_snp_update),
    .l2_snp_entry       (l2_snp_entry),
    .l2_snp_class       (l2_snp_class),
    .vic_read_done      (vic_read_done),
    .vic_req_sent       (vic_req_sent),
    .replay_valid       (replay_valid),
    .replay_pending     (replay_pending),
    .replay_entry       (replay_entry),
    .replay_addr        (replay_addr),
    .replay_held        (replay_held),
    .replay_way         (replay_way),
    .replay_take        (replay_take),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .req_valid          (req_valid),
    .req_opcode         (req_opcode),
    .req_addr           (req_addr),
    .req_txn            (req_txn),
    .req_ready          (req_ready),
    .rsp_in_valid       (rsp_in_valid),
    .rsp_in_opcode      (rsp_in_opcode),
    .rsp_in_txn         (rsp_in_txn),
    .ack_valid          (ack_valid),
    .ack_txn            (ack_txn),
    .ack_taken          (ack_taken),
    .fill_valid         (fill_valid),
    .fill_txn           (fill_txn),
    .fill_beat          (fill_beat),
    .fill_slot          (fill_slot),
    .fill_merge         (fill_merge),
    .fill_payload       (fill_payload),
    .fill_done_valid    (fill_done_valid),
    .fill_done_entry    (fill_done_entry),
    .fill_done_beat     (fill_done_beat),
    .fill_done_merged   (fill_done_merged),
    .mreq_valid         (mreq_valid),
    .mreq_entry         (mreq_entry),
    .mreq_slot          (mreq_slot),
    .mreq_payload       (mreq_payload),
    .mreq_mask          (mreq_mask),
    .mreq_full          (mreq_full),
    .mreq_take          (mreq_take),
    .merge_done_valid   (merge_done_valid),
    .merge_done_entry   (merge_done_entry),
    .read_slot          (read_slot),
    .read_slot_queued   (read_slot_queued),
    .bvc_valid          (bvc_valid),
    .bvc_slot           (bvc_slot),
    .bvc_done           (bvc_done),
    .job_push           (job_push),
    .job_slot           (job_slot),
    .job_pop            (job_pop),
    .job_slot_wait      (job_slot_wait),
    .vread_done_valid   (vread_done_valid),
    .vread_done_txn     (vread_done_txn),
    .b_room             (b_room),
    .b_push             (b_push),
    .b_id               (b_id),
    .b_resp             (b_resp),
    .empty              (tracker_empty),
    .lines_empty        (tracker_lines_empty),
    .busy               (tracker_busy),
    .ev_line_merged     (ev_line_merged),
    .ev_writeback       (ev_writeback),
    .ev_axi_error       (ev_axi_error),
    .bist_sel           (bist_sel[11:10]),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_check         (bist_check),
    .bist_expect        (bist_expect),
    .bist_err           (bist_err[11:10])
  );

  // MERGE
  merge u_merge (
    .clk               (clk_core),
    .rst               (rst),
    .scan_en           (scan_en),
    .fill_valid        (fill_valid),
    .fill_txn          (fill_txn),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .fill_slot         (fill_slot),
    .fill_merge        (fill_merge),
    .fill_payload      (fill_payload),
    .fill_done_valid   (fill_done_valid),
    .fill_done_entry   (fill_done_entry),
    .fill_done_beat    (fill_done_beat),
    .fill_done_merged  (fill_done_merged),
    .mreq_valid        (mreq_valid),
    .mreq_entry        (mreq_entry),
    .mreq_slot         (mreq_slot),
    .mreq_payload      (mreq_payload),
    .mreq_mask         (mreq_mask),
    .mreq_full         (mreq_full),
    .mreq_take         (mreq_take),
    .merge_done_valid  (merge_done_valid),
    .merge_done_entry  (merge_done_entry),
    .read_slot         (read_slot),
    .read_slot_queued  (read_slot_queued),
    .bvc_valid         (bvc_valid),
    .bvc_slot          (bvc_slot),
    .bvc_done          (bvc_done),
    .job_push          (job_push),
    .job_kind          (job_kind),
    .job_slot          (job_slot),
    .job_txn           (job_txn),
    .job_snoop_id      (job_snoop_id),
    .job_partial       (job_partial),
    .job_seq           (job_seq),
    .job_space         (job_space),
    .job_pop           (job_pop),
    .snoop_job_done    (snoop_job_done),
    .job_slot_wait     (job_slot_wait),
    .vread_done_valid  (vread_done_valid),
    .vread_done_txn    (vread_done_txn),
    .buf_free          (buf_free),
    .cap_alloc         (cap_alloc),
    .cap_valid         (cap_valid),
    .cap_kind          (cap_kind),
    .cap_txn           (cap_txn),
    .cap_snoop_id      (cap_snoop_id),
    .cap_seq           (cap_seq),
    .cap_data          (cap_data),
    .cap_be            (cap_be),
    .bb_re             (bb_re),
    .bb_raddr          (bb_raddr),
    .bb_rdata          (bb_rdata),
    .strobe_slot       (strobe_slot),
    .strobe            (strobe),
    .beat_release      (beat_release),
    .beat_release_count (beat_release_count),
    .busy              (merge_busy),
    .bist_sel          (bist_sel[4:0]),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_err          (bist_err[4:0])
  );

  // WRITE-BACK BUFFER
  evict #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_evict (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .buf_free     (buf_free),
    .cap_alloc    (cap_alloc),
    .cap_valid    (cap_valid),
    .cap_kind     (cap_kind),
    .cap_txn      (cap_txn),
    .cap_snoop_id (cap_snoop_id),
    .cap_seq      (cap_seq),
    .cap_data     (cap_data),
    .cap_be       (cap_be),
    .vic_req_sent (vic_req_sent),
    .attach_valid (attach_valid),
    .attach_txn   (attach_txn),
    .attach_id    (attach_id),
    .attach_seq   (attach_seq),
    .data_sent    (data_sent),
    .attach_ok    (attach_ok),
    .dout_valid   (dout_valid),
    .dout_data    (dout_data),
    .dout_be      (dout_be),
    .dout_id      (dout_id),
    .dout_snp     (dout_snp),
    .dout_beat    (dout_beat),
    .dout_taken   (dout_taken),
    .empty        (evict_empty)
  );

  // SNOOP QUEUES
  snoop u_snoop (
    .clk            (clk),
    .clk_core       (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .link_ok        (link_ok),
    .fab_snp_valid  (fab_snp_valid),
    .fab_snp_opcode (fab_snp_opcode),
    .fab_snp_addr   (fab_snp_addr),
    .fab_snp_id     (fab_snp_id),
    .head_valid     (snp_head_valid),
    .head_opcode    (snp_head_opcode),
    .head_addr      (snp_head_addr),
    .head_id        (snp_head_id),
    .head_pop       (snp_pop),
    .rsp_push       (rsp_push),
    .rsp_opcode     (rsp_opcode),
    .rsp_id         (rsp_id),
    .rsp_data       (rsp_data),
    .rsp_job        (job_push && job_kind == JOB_SNOOP),
    .job_done       (snoop_job_done),
    .out_valid      (snp_rsp_valid),
    .out_opcode     (snp_rsp_opcode),
    .out_id         (snp_rsp_id),
    .out_taken      (snp_rsp_taken),
    .data_sent      (data_sent),
    .credit_returns (snp_credit_returns),
    .pending        (snoop_pending)
  );

  assign ev_snoop = snp_rsp_taken;

  // FABRIC LINK
  fabric_link u_fabric_link (
    .clk                (clk),
    .clk_core           (clk_core),
    .rst                (rst),
    .scan_en            (scan_en),
    .clear_done         (clear_done),
    .fab_req_valid      (fab_req_valid),
    .fab_req_opcode     (fab_req_opcode),
    .fab_req_addr       (fab_req_addr),
    .fab_req_txn        (fab_req_txn),
    .fab_req_credit     (fab_req_credit),
    .fab_rsp_out_valid  (fab_rsp_out_valid),
    .fab_rsp_out_opcode (fab_rsp_out_opcode),
    .fab_rsp_out_id     (fab_rsp_out_id),
    .fab_rsp_out_credit (fab_rsp_out_credit),
    .fab_dat_out_valid  (fab_dat_out_valid),
    .fab_dat_out_data   (fab_dat_out_data),
    .fab_dat_out_be     (fab_dat_out_be),
    .fab_dat_out_id     (fab_dat_out_id),
    .fab_dat_out_snp    (fab_dat_out_snp),
    .fab_dat_out_beat   (fab_dat_out_beat),
    .fab_dat_out_credit (fab_dat_out_credit),
    .fab_snp_credit     (fab_snp_credit),
    .fab_rsp_in_valid   (fab_rsp_in_valid),
    .fab_rsp_in_opcode  (fab_rsp_in_opcode),
    .fab_rsp_in_txn     (fab_rsp_in_txn),
    .fab_rsp_in_credit  (fab_rsp_in_credit),
    .fab_dat_in_valid   (fab_dat_in_valid),
    .fab_dat_in_data    (fab_dat_in_data),
    .fab_dat_in_txn     (fab_dat_in_txn),
    .fab_dat_in_beat    (fab_dat_in_beat),
    .fab_dat_in_credit  (fab_dat_in_credit),
    .fab_link_up        (fab_link_up),
    .fab_link_ack       (fab_link_ack),
    .link_ok            (link_ok),
    .req_valid          (req_valid),
    .req_opcode         (req_opcode),
    .req_addr           (req_addr),
    .req_txn            (req_txn),
    .req_ready          (req_ready),
    .snp_rsp_valid      (snp_rsp_valid),
    .snp_rsp_opcode     (snp_rsp_opcode),
    .snp_rsp_id         (snp_rsp_id),
    .snp_rsp_taken      (snp_rsp_taken),
    .snp_credit_returns (snp_credit_returns),
    .ack_valid          (ack_valid),
    .ack_txn            (ack_txn),
    .ack_taken          (ack_taken),
    .dout_valid         (dout_valid),
    .dout_data          (dout_data),
    .dout_be            (dout_be),
    .dout_id            (dout_id),
    .dout_snp           (dout_snp),
    .dout_beat          (dout_beat),
    .dout_taken         (dout_taken),
    .rsp_in_valid       (rsp_in_valid),
    .rsp_in_opcode      (rsp_in_opcode),
    .rsp_in_txn         (rsp_in_txn),
    .dat_in_valid       (fill_valid),
    .dat_in_data        (fill_data),
    .dat_in_txn         (fill_txn),
    .dat_in_beat        (fill_beat),
    .busy               (link_busy),
    .quiet              (link_quiet)
  );

  // DRAIN STATUS
  assign drained = ctrl_drain && walk_done && tracker_empty && evict_empty && ingress_idle
                   && !merge_busy && !req_valid && !snoop_pending && link_quiet;

  // REGISTERS
  apb_regs u_apb_regs (
    .apb_clk          (apb_clk),
    .apb_rst_n_sync   (apb_rst_n_sync),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .main_rst         (rst),
    .scan_en          (scan_en),
    .ctrl_drain       (ctrl_drain),
    .ctrl_itom_off    (ctrl_itom_off),
    .mbist_start      (mbist_start_apb),
    .stat_link_up     (fab_link_up),
    .stat_drained     (drained),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_fail_macro (mbist_fail_macro),
    .ev_line_merged   (ev_line_merged),
    .ev_snoop         (ev_snoop),
    .ev_writeback     (ev_writeback),
    .ev_axi_error     (ev_axi_error)
  );

  // MBIST
  mbist u_mbist (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start_apb   (mbist_start_apb),
    .test_mode   (test_mode),
    .start_pin   (mbist_start),
    .busy        (mbist_busy),
    .done        (mbist_done),
    .fail        (mbist_fail),
    .fail_macro  (mbist_fail_macro),
    .run_end     (mbist_run_end),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_err    (bist_err)
  );

  // SCAN
  // The chains are stitched in the layout.
  assign scan_out = '0;

endmodule
