// Request tracker: one entry per line request and per victim, from lookup to merge and write-back completion.
module tracker
  import ioca_pkg::*;
#(
  parameter int TRACKER_DEPTH = 24
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // LINE REQUEST QUEUE HEAD
  input  logic [AXI_ID_W-1:0]      lreq_id,
  input  logic [1:0]               lreq_has,
  input  logic [BEAT_W-1:0]        lreq_beat0,
  input  logic [BEAT_W-1:0]        lreq_beat1,
  input  logic                     lreq_full,
  input  logic                     ctrl_itom_off,
  input  logic                     lreq_last,

  // LOOKUP L0
  output logic                     alloc_valid,
  output logic [TXN_W-1:0]         alloc_entry,
  output logic                     payload_busy,
  input  logic                     l0_fire,
  input  logic [2:0]               l0_kind,
  input  logic [LINE_W-1:0]        l0_addr,
  input  logic [TXN_W-1:0]         l0_entry,

  // LOOKUP L1
  output logic                     blk_valid,
  output logic [TXN_W-1:0]         blk_entry,
  output logic                     blk_victim_side,
  output logic                     snp_ent_valid,
  output logic [TXN_W-1:0]         snp_ent_entry,
  output logic [2:0]               snp_ent_class,
  output logic [WAY_W-1:0]         snp_ent_way,
  output logic                     snp_vic_valid,
  output logic [TXN_W-1:0]         snp_vic_entry,
  output logic                     snp_vic_dirty,
  output logic [WAY_W-1:0]         snp_vic_way,

  // LOOKUP L2
  input  logic                     l2_valid,
  input  logic [2:0]               l2_kind,
  input  logic [TXN_W-1:0]         l2_entry,
  input  logic [2:0]               l2_outcome,
  input  logic [2:0]               l2_prior,
  input  logic [WAY_W-1:0]         l2_way,
  input  logic                     l2_vic_valid,
  input  logic                     l2_vic_dirty,
  input  logic [TAG_W-1:0]         l2_vic_tag,
  input  logic [TXN_W-1:0]         l2_blk_entry,
  input  logic                     l2_blk_victim_side,
  input  logic                     l2_gate,
  input  logic                     l2_snp_update,
  input  logic [TXN_W-1:0]         l2_snp_entry,
  input  logic [2:0]               l2_snp_class,
  output logic [TRACKER_DEPTH-1:0] vic_read_done,
  output logic [TRACKER_DEPTH-1:0] vic_req_sent,

  // REPLAY
  output logic                     replay_valid,
  output logic                     replay_pending,
  output logic [TXN_W-1:0]         replay_entry,
  output logic [LINE_W-1:0]        replay_addr,
  output logic                     replay_held,
  output logic [WAY_W-1:0]         replay_way,
  input  logic                     replay_take,

  // PENDING-WAY RELEASE
  output logic                     release_valid,
  output logic [SLOT_W-1:0]        release_slot,

  // FABRIC REQUEST
  output logic                     req_valid,
  output logic [2:0]               req_opcode,
  output logic [LINE_W-1:0]        req_addr,
  output logic [TXN_W-1:0]         req_txn,
  input  logic                     req_ready,

  // RESPONSE IN
  input  logic                     rsp_in_valid,
  input  logic [1:0]               rsp_in_opcode,
  input  logic [TXN_W-1:0]         rsp_in_txn,

  // COMPLETION ACKNOWLEDGE
  output logic                     ack_valid,
  output logic [TXN_W-1:0]         ack_txn,
  input  logic                     ack_taken,

  // FILL PATH
  input  logic                     fill_valid,
  input  logic [TXN_W-1:0]         fill_txn,
  input  logic                     fill_beat,
  output logic [SLOT_W-1:0]        fill_slot,
  output logic                     fill_merge,
  output logic [27:0]              fill_payload,
  input  logic                     fill_done_valid,
  input  logic [TXN_W-1:0]         fill_done_entry,
  input  logic                     fill_done_beat,
  input  logic                     fill_done_merged,

  // MERGE REQUEST
  output logic                     mreq_valid,
  output logic [TXN_W-1:0]         mreq_entry,
  output logic [SLOT_W-1:0]        mreq_slot,
  output logic [27:0]              mreq_payload,
  output logic [1:0]               mreq_mask,
  output logic                     mreq_full,
  input  logic                     mreq_take,
  input  logic                     merge_done_valid,
  input  logic [TXN_W-1:0]         merge_done_entry,
  input  logic [SLOT_W-1:0]        read_slot,
  output logic                     read_slot_queued,

  // BYTE-VALID CLEAR AFTER AN ITOM GRANT
  output logic                     bvc_valid,
  output logic [SLOT_W-1:0]        bvc_slot,
  input  logic                     bvc_done,

  // READ JOBS ON THE LINE DATA
  input  logic                     job_push,
  input  logic [SLOT_W-1:0]        job_slot,
  input  logic                     job_pop,
  input  logic [3:0]               job_slot_wait,

  // VICTIM DATA
  input  logic                     vread_done_valid,
  input  logic [TXN_W-1:0]         vread_done_txn,

  // B RESPONSES
  input  logic                     b_room,
  output logic                     b_push,
  output logic [AXI_ID_W-1:0]      b_id,
  output logic [1:0]               b_resp,

  // STATUS AND EVENTS
  output logic                     empty,
  output logic                     lines_empty,
  output logic                     busy,
  output logic                     ev_line_merged,
  output logic                     ev_writeback,
  output logic                     ev_axi_error,

  // PAYLOAD RAM MBIST
  input  logic [1:0]               bist_sel,
  input  logic                     bist_ce,
  input  logic                     bist_we,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_data,
  input  logic                     bist_check,
  input  logic                     bist_expect,
  output logic [1:0]               bist_err
);

  localparam int N = TRACKER_DEPTH;
  localparam int IDX_W = $clog2(TRACKER_DEPTH);

  // line part of an entry
  localparam logic [3:0] E_FREE = 4'd0;
  localparam logic [3:0] E_LOOKUP = 4'd1;        // op in the lookup pipeline
  localparam logic [3:0] E_WAIT = 4'd2;          // behind another entry or a full set
  localparam logic [3:0] E_REPLAY = 4'd3;        // ready to look up again
  localparam logic [3:0] E_NEED = 4'd4;          // ownership to be requested
  localparam logic [3:0] E_SENT = 4'd5;          // ownership requested
  localparam logic [3:0] E_OWN = 4'd6;           // owned, not merged
  localparam logic [3:0] E_MERGING = 4'd7;
  localparam logic [3:0] E_MERGED = 4'd8;
  localparam logic [3:0] E_NULL = 4'd9;          // unsupported burst, no line
  localparam logic [3:0] E_DRAIN = 4'd10;        // drain op in the lookup pipeline
  localparam logic [3:0] E_VICTIM = 4'd11;       // line done, victim or acknowledge left

  // owned as
  localparam logic [1:0] OWN_E = 2'd0;
  localparam logic [1:0] OWN_M = 2'd1;
  localparam logic [1:0] OWN_P = 2'd2;

  // ENTRY STATE
  logic [3:0]          state_q [N];
  logic [LINE_W-1:0]   addr_q [N];
  logic [TAG_W-1:0]    vtag_q [N];
  logic [AXI_ID_W-1:0] id_q [N];
  logic [WAY_W-1:0]    way_q [N];
  logic [2:0]          prior_q [N];              // CL_I, CL_S or CL_O
  logic [1:0]          own_q [N];
  logic [2:0]          req_kind_q [N];
  logic [N-1:0]        full_q;
  logic [N-1:0]        last_q;
  logic [N-1:0]        line_tail_q;              // youngest request of its line
  logic [N-1:0]        id_tail_q;                // youngest request of its AXI ID
  logic [N-1:0]        pred_done_q;              // every older request of its ID merged
  logic [N-1:0]        pred_issued_q;            // the predecessor's merge has been picked
  logic [TXN_W-1:0]    pred_q [N];
  logic [TXN_W-1:0]    wait_entry_q [N];
  logic [N-1:0]        wait_victim_q;
  logic [N-1:0]        wait_any_q;
  logic [N-1:0]        gate_q;                   // request held for a victim's write-back
  logic [1:0]          fill_got_q [N];
  logic [N-1:0]        fill_carry_q;             // the first fill beat carried the merge
  logic [1:0]          fill_busy_q [N];
  logic [1:0]          merged_q [N];
  logic [N-1:0]        ack_q;
  logic [N-1:0]        bvc_q;
  logic [N-1:0]        ack_after_q;              // acknowledge once merged
  logic [N-1:0]        snooped_q;                // a snoop met the line after its merge was picked
  logic [N-1:0]        vic_live_q;
  logic [N-1:0]        vic_dirty_q;
  logic [N-1:0]        vic_req_q;                // write-back or eviction requested
  logic [N-1:0]        vic_read_q;
  logic [N-1:0]        vic_out_q;                // write-back request has left

  // DECODED STATE
  logic [N-1:0]        valid;
  logic [N-1:0]        line_live;
  logic [N-1:0]        active;                   // holds a line state a snoop sees
  logic [N-1:0]        merge_locked;
  logic [N-1:0]        is_lookup;

  // ALLOCATION
  logic                next_valid_q;
  logic [TXN_W-1:0]    next_entry_q;
  logic                alloc_line;
  logic                alloc_any;
  logic [N-1:0]        cam_line;
  logic [N-1:0]        cam_victim;
  logic [N-1:0]        tail_match;
  logic [N-1:0]        id_match;
  logic                pred_found;
  logic [TXN_W-1:0]    pred_entry;

  // L1
  logic                l1_valid_q;
  logic [2:0]          l1_kind_q;
  logic [N-1:0]        l1_line_q;
  logic [N-1:0]        l2_snoop_line_q;          // entries matched by the snoop in L2
  logic [N-1:0]        l1_victim_q;
  logic                l1_tail_valid_q;
  logic [TXN_W-1:0]    l1_tail_entry_q;

  // RELEASE HISTORY
  logic [N-1:0]        rel_line;
  logic [N-1:0]        rel_victim;
  logic                rel_any;
  logic                victim_done;
  logic [N-1:0]        rel_line_q [2];
  logic [N-1:0]        rel_victim_q [2];
  logic [1:0]          rel_any_q;
  logic                rel_kept;                 // the commit left its way pending
  logic [1:0]          rel_kept_q;

  // COMMIT
  logic [N-1:0]        commit_ready;
  logic                commit;
  logic [TXN_W-1:0]    commit_entry;

  // MERGE PICK
  logic [N-1:0]        merge_ready;
  logic                merge_pick;
  logic [TXN_W-1:0]    merge_entry;
  logic                m1_valid_q;
  logic [TXN_W-1:0]    m1_entry_q;
  logic [SLOT_W-1:0]   m1_slot_q;
  logic [1:0]          m1_mask_q;
  logic [1:0]          ctx_mask_q [2];
  logic                m1_full_q;
  logic                ctx_full_q [2];
  logic                ctx_valid_q [2];
  logic [TXN_W-1:0]    ctx_entry_q [2];
  logic [SLOT_W-1:0]   ctx_slot_q [2];
  logic [27:0]         ctx_payload_q [2];

  // REQUEST ISSUE
  logic [N-1:0]        vic_req_ready;
  logic [N-1:0]        own_req_ready;
  logic                issue;
  logic [TXN_W-1:0]    issue_entry;
  logic                issue_victim;
  logic [2:0]          issue_opcode;

  // OTHER PICKS
  logic [N-1:0]        replay_ready;
  logic [TXN_W:0]      replay_pick;
  logic                rp_valid_q;
  logic [TXN_W-1:0]    rp_entry_q;
  logic [LINE_W-1:0]   rp_addr_q;
  logic                rp_held_q;
  logic [WAY_W-1:0]    rp_way_q;
  logic [N-1:0]        held_q;                   // replay keeps the way of its line
  logic [N-1:0]        bvc_ready;
  logic [N-1:0]        ack_ready;
  logic [TXN_W-1:0]    bvc_entry;
  logic [TXN_W-1:0]    ack_last_q;
  logic [N-1:0]        ack_after;                // entries after the last acknowledge
  logic [2:0]          pq_count_q;               // payload writes queued
  logic                pw_valid_q;               // merge copy written this cycle
  logic [TXN_W-1:0]    pw_entry_q;
  logic [13:0]         pw_data_q;

  // PAYLOAD RAMS
  logic [27:0]         payload_wdata;
  logic                p0_ce;
  logic                p0_we;
  logic [5:0]          p0_addr;
  logic                p1_ce;
  logic                p1_we;
  logic [5:0]          p1_addr;
  logic [27:0]         p1_rdata;

  // First set bit of a vector, lowest index first.
  // The search is a tree of pairs, one level per index bit, because a chain
  // of 32 priority muxes set the worst paths of every pick.
  localparam int NP = 1 << IDX_W;

  function automatic logic [TXN_W:0] first_one(input logic [N-1:0] vector);
    logic [NP-1:0]    found;
    logic [IDX_W-1:0] index [NP];

    found = NP'(vector);
    for (int j = 0; j < NP; j++) begin
      index[j] = '0;
    end
    for (int level = 0; level < IDX_W; level++) begin
      for (int j = 0; j < (NP >> (level + 1)); j++) begin
        index[j] = found[2*j] || !found[2*j+1] ? index[2*j] : index[2*j+1] | IDX_W'(1 << level);
        found[j] = found[2*j] || found[2*j+1];
      end
    end
    return {found[0], TXN_W'(index[0])};
  endfunction

  // DECODE
  always_comb begin
    for (int e = 0; e < N; e++) begin
      valid[e] = state_q[e] != E_FREE;
      line_live[e] = state_q[e] == E_LOOKUP || state_q[e] == E_WAIT || state_q[e] == E_REPLAY
                     || state_q[e] == E_NEED || state_q[e] == E_SENT || state_q[e] == E_OWN
                     || state_q[e] == E_MERGING || state_q[e] == E_MERGED;
      active[e] = state_q[e] == E_NEED || state_q[e] == E_SENT || state_q[e] == E_OWN;
      merge_locked[e] = state_q[e] == E_MERGING || state_q[e] == E_MERGED;
      is_lookup[e] = state_q[e] == E_LOOKUP;
      vic_read_done[e] = vic_read_q[e];
      vic_req_sent[e] = vic_out_q[e];
    end
  end

  // NEXT FREE ENTRY
  // The pick excludes the entry taken in this cycle, so one entry can be
  // allocated every cycle.
  logic [N-1:0] free_now;
  logic [TXN_W:0] free_pick;

  always_comb begin
    free_now = ~valid;
    if (alloc_any) begin
      free_now[next_entry_q[IDX_W-1:0]] = 1'b0;
    end
    free_pick = first_one(free_now);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid_q <= 1'b0;
      next_entry_q <= '0;
    end else begin
      next_valid_q <= free_pick[TXN_W];
      next_entry_q <= free_pick[TXN_W-1:0];
    end
  end

  assign alloc_valid = next_valid_q;
  assign alloc_entry = next_entry_q;
  assign alloc_line = l0_fire && l0_kind == OP_NEW;
  assign alloc_any = l0_fire && (l0_kind == OP_NEW || l0_kind == OP_NULL || l0_kind == OP_DRAIN);

  // CAM AT L0
  // The youngest request of the same line is the one a new request waits
  // behind. Victim addresses share the set bits of their own line.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      cam_line[e] = line_live[e] && addr_q[e] == l0_addr;
      cam_victim[e] = vic_live_q[e] && vtag_q[e] == l0_addr[LINE_W-1:SET_W]
                      && addr_q[e][SET_W-1:0] == l0_addr[SET_W-1:0];
      tail_match[e] = cam_line[e] && line_tail_q[e];
      id_match[e] = valid[e] && id_tail_q[e] && id_q[e] == lreq_id;
    end
  end

  logic [TXN_W:0] tail_pick;
  logic [TXN_W:0] pred_pick;

  assign tail_pick = first_one(tail_match);
  assign pred_pick = first_one(id_match);
  assign pred_found = pred_pick[TXN_W];
  assign pred_entry = pred_pick[TXN_W-1:0];

  // A predecessor picked for its merge, now or before, lets the new request
  // be picked as soon as it owns its line.
  logic pred_picked;

  assign pred_picked = (commit && commit_entry == pred_entry) || (merge_pick && merge_entry == pred_entry)
                       || merge_locked[pred_entry[IDX_W-1:0]];

  logic gclk_stage;

  clock_gate u_cg_stage (
    .clk         (clk),
    .enable      (l0_fire | l1_valid_q | (|l2_snoop_line_q) | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_stage)
  );

  always_ff @(posedge gclk_stage) begin
    if (rst) begin
      l1_valid_q <= 1'b0;
    end else begin
      l1_valid_q <= l0_fire;
    end
    l1_kind_q <= l0_kind;
    l1_line_q <= cam_line;
    l2_snoop_line_q <= l1_valid_q && l1_kind_q == OP_SNOOP ? l1_line_q : '0;
    l1_victim_q <= cam_victim;
    l1_tail_valid_q <= tail_pick[TXN_W] && l0_kind == OP_NEW;
    l1_tail_entry_q <= tail_pick[TXN_W-1:0];
  end

  // L1 BLOCKING
  logic [N-1:0] victim_now;
  logic [TXN_W:0] victim_pick;

  always_comb begin
    victim_now = l1_victim_q & vic_live_q;
    victim_pick = first_one(victim_now);
    blk_valid = 1'b0;
    blk_entry = victim_pick[TXN_W-1:0];
    blk_victim_side = 1'b1;
    if (l1_kind_q == OP_NEW && l1_tail_valid_q) begin
      blk_valid = 1'b1;
      blk_entry = l1_tail_entry_q;
      blk_victim_side = 1'b0;
    end else if (l1_kind_q == OP_NEW || l1_kind_q == OP_REPLAY) begin
      blk_valid = victim_pick[TXN_W];
    end
  end

  // L1 SNOOP MATCH
  // An entry still in lookup has its op in L2 now, and its state is taken
  // from there. An entry whose merge has been picked is not matched, so the
  // snoop sees the line in M from the tag RAM, as once the merge is done.
  logic [N-1:0] snoop_match;
  logic [TXN_W:0] snoop_pick;
  logic [2:0] l2_class;
  logic l2_active;

  always_comb begin
    l2_active = l2_valid && (l2_kind == OP_NEW || l2_kind == OP_REPLAY)
                && (l2_outcome == OUT_OWN || l2_outcome == OUT_NEED || l2_outcome == OUT_MISS);
    case (l2_outcome)
      OUT_OWN: l2_class = CL_M;
      OUT_NEED: l2_class = l2_prior;
      default: l2_class = CL_I;
    endcase
    for (int e = 0; e < N; e++) begin
      snoop_match[e] = l1_line_q[e] && (active[e] || (is_lookup[e] && l2_active && l2_entry == TXN_W'(e)));
    end
    snoop_pick = first_one(snoop_match);
    snp_ent_valid = snoop_pick[TXN_W];
    snp_ent_entry = snoop_pick[TXN_W-1:0];
    snp_ent_way = way_q[snp_ent_entry[IDX_W-1:0]];
    snp_ent_class = prior_q[snp_ent_entry[IDX_W-1:0]];
    if (is_lookup[snp_ent_entry[IDX_W-1:0]]) begin
      snp_ent_class = l2_class;
      snp_ent_way = l2_way;
    end else if (state_q[snp_ent_entry[IDX_W-1:0]] == E_OWN) begin
      case (own_q[snp_ent_entry[IDX_W-1:0]])
        OWN_E: snp_ent_class = CL_E;
        OWN_M: snp_ent_class = CL_M;
        default: snp_ent_class = CL_P;
      endcase
    end
    snp_vic_valid = victim_pick[TXN_W];
    snp_vic_entry = victim_pick[TXN_W-1:0];
    snp_vic_dirty = vic_dirty_q[snp_vic_entry[IDX_W-1:0]];
    snp_vic_way = way_q[snp_vic_entry[IDX_W-1:0]];
  end

  // RELEASES
  // A request blocked on an entry that was released while its lookup was in
  // flight replays at once instead of waiting for an event that has passed.
  assign victim_done = rsp_in_valid && rsp_in_opcode == GNT_WB_DONE;

  always_comb begin
    rel_line = '0;
    rel_victim = '0;
    rel_any = commit;
    if (commit) begin
      rel_line[commit_entry[IDX_W-1:0]] = 1'b1;
    end
    if (victim_done) begin
      rel_victim[rsp_in_txn[IDX_W-1:0]] = 1'b1;
    end
  end

  logic release_enable;
  logic gclk_release;

  assign release_enable = rel_any | victim_done | rel_any_q != 2'b00 | (|rel_victim_q[0]) | (|rel_victim_q[1]);

  clock_gate u_cg_release (
    .clk         (clk),
    .enable      (release_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_release)
  );

  always_ff @(posedge gclk_release) begin
    if (rst) begin
      rel_line_q[0] <= '0;
      rel_line_q[1] <= '0;
      rel_victim_q[0] <= '0;
      rel_victim_q[1] <= '0;
      rel_any_q <= '0;
      rel_kept_q <= '0;
    end else begin
      rel_line_q[0] <= rel_line;
      rel_line_q[1] <= rel_line_q[0];
      rel_victim_q[0] <= rel_victim;
      rel_victim_q[1] <= rel_victim_q[0];
      rel_any_q <= {rel_any_q[0], rel_any};
      rel_kept_q <= {rel_kept_q[0], rel_kept};
    end
  end

  logic l2_blk_released;
  logic l2_blk_kept;

  always_comb begin
    if (l2_blk_victim_side) begin
      l2_blk_released = rel_victim[l2_blk_entry[IDX_W-1:0]] || rel_victim_q[0][l2_blk_entry[IDX_W-1:0]]
                        || rel_victim_q[1][l2_blk_entry[IDX_W-1:0]] || !vic_live_q[l2_blk_entry[IDX_W-1:0]];
    end else begin
      l2_blk_released = rel_line[l2_blk_entry[IDX_W-1:0]] || rel_line_q[0][l2_blk_entry[IDX_W-1:0]]
                        || rel_line_q[1][l2_blk_entry[IDX_W-1:0]];
    end
    l2_blk_kept = !l2_blk_victim_side
                  && (rel_line[l2_blk_entry[IDX_W-1:0]] && rel_kept
                      || rel_line_q[0][l2_blk_entry[IDX_W-1:0]] && rel_kept_q[0]
                      || rel_line_q[1][l2_blk_entry[IDX_W-1:0]] && rel_kept_q[1]);
  end

  // COMMIT
  // One merged entry leaves each cycle, in order per ID because a request
  // merges only after its predecessor. The entry itself stays until its
  // COMP_ACK has left, so its txn is not reused before the home has it.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      commit_ready[e] = (state_q[e] == E_MERGED || state_q[e] == E_NULL) && pred_done_q[e]
                        && (b_room || !last_q[e]);
    end
  end

  logic [TXN_W:0] commit_pick;

  assign commit_pick = first_one(commit_ready);
  assign commit = commit_pick[TXN_W];
  assign commit_entry = commit_pick[TXN_W-1:0];

  assign b_push = commit && last_q[commit_entry[IDX_W-1:0]];
  assign b_id = id_q[commit_entry[IDX_W-1:0]];
  assign b_resp = state_q[commit_entry[IDX_W-1:0]] == E_NULL ? AXI_RESP_SLVERR : AXI_RESP_OKAY;
  assign ev_line_merged = commit && state_q[commit_entry[IDX_W-1:0]] == E_MERGED;
  assign ev_axi_error = commit && state_q[commit_entry[IDX_W-1:0]] == E_NULL;
  // A request waiting for this line takes the entry's way over, owned in M,
  // so the line cannot be chosen as a victim before it merges.
  logic [N-1:0] handoff_match;
  logic         handoff;
  logic [N-1:0] snoop_near;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      handoff_match[e] = state_q[e] == E_WAIT && !wait_any_q[e] && !wait_victim_q[e]
                         && wait_entry_q[e] == commit_entry;
    end
  end

  // A younger request of the same line that is not yet waiting will replay
  // and hit, so the way stays held for it as well. A line that a snoop met
  // after the merge was picked may no longer be M, so its waiter replays
  // instead.
  assign handoff = commit && state_q[commit_entry[IDX_W-1:0]] == E_MERGED && |handoff_match
                   && !snooped_q[commit_entry[IDX_W-1:0]] && !snoop_near[commit_entry[IDX_W-1:0]];
  assign release_valid = commit && state_q[commit_entry[IDX_W-1:0]] == E_MERGED
                         && line_tail_q[commit_entry[IDX_W-1:0]];
  assign rel_kept = commit && state_q[commit_entry[IDX_W-1:0]] == E_MERGED
                    && !line_tail_q[commit_entry[IDX_W-1:0]];
  assign release_slot = {addr_q[commit_entry[IDX_W-1:0]][SET_W-1:0], way_q[commit_entry[IDX_W-1:0]]};

  // MERGE PICK
  // A merge does not start while a snoop to its line is in the lookup
  // pipeline, because that snoop may still take the line from the entry.
  // Merges leave in the order they are picked, so a request may be picked
  // once its predecessor has been, and commits still follow the ID order.
  // Lookup shows OP_SNOOP at L0 only for a snoop it takes, so l0_fire, which
  // comes late, is left out here.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      snoop_near[e] = (l0_kind == OP_SNOOP && cam_line[e])
                      || (l1_valid_q && l1_kind_q == OP_SNOOP && l1_line_q[e]) || l2_snoop_line_q[e];
    end
  end

  always_comb begin
    for (int e = 0; e < N; e++) begin
      merge_ready[e] = state_q[e] == E_OWN && (pred_done_q[e] || pred_issued_q[e])
                       && !(bvc_q[e] && bvc_entry == TXN_W'(e)) && fill_busy_q[e] == 2'b00 && !snoop_near[e];
    end
  end

  logic [TXN_W:0] merge_pick_result;

  assign merge_pick_result = first_one(merge_ready);
  // Picked merges wait in a queue of two, so the merge unit can take one
  // while the next payload is read.
  assign merge_pick = merge_pick_result[TXN_W] && !(m1_valid_q && ctx_valid_q[0]) && !ctx_valid_q[1]
                      && !pw_valid_q;
  assign merge_entry = merge_pick_result[TXN_W-1:0];

  logic ctx_write_high;

  assign ctx_write_high = mreq_take ? ctx_valid_q[1] : ctx_valid_q[0];

  logic gclk_merge_queue;

  clock_gate u_cg_merge_queue (
    .clk         (clk),
    .enable      (merge_pick | m1_valid_q | mreq_take | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_merge_queue)
  );

  always_ff @(posedge gclk_merge_queue) begin
    if (rst) begin
      m1_valid_q <= 1'b0;
      ctx_valid_q[0] <= 1'b0;
      ctx_valid_q[1] <= 1'b0;
    end else begin
      m1_valid_q <= merge_pick;
      if (mreq_take) begin
        ctx_valid_q[0] <= ctx_valid_q[1];
        ctx_valid_q[1] <= 1'b0;
      end
      if (m1_valid_q) begin
        ctx_valid_q[ctx_write_high] <= 1'b1;
      end
    end
    if (mreq_take) begin
      ctx_entry_q[0] <= ctx_entry_q[1];
      ctx_slot_q[0] <= ctx_slot_q[1];
      ctx_payload_q[0] <= ctx_payload_q[1];
      ctx_mask_q[0] <= ctx_mask_q[1];
      ctx_full_q[0] <= ctx_full_q[1];
    end
    if (merge_pick) begin
      m1_entry_q <= merge_entry;
      m1_slot_q <= {addr_q[merge_entry[IDX_W-1:0]][SET_W-1:0], way_q[merge_entry[IDX_W-1:0]]};
      m1_mask_q <= ~merged_q[merge_entry[IDX_W-1:0]];
      m1_full_q <= full_q[merge_entry[IDX_W-1:0]];
    end
    if (m1_valid_q) begin
      ctx_entry_q[ctx_write_high] <= m1_entry_q;
      ctx_slot_q[ctx_write_high] <= m1_slot_q;
      ctx_payload_q[ctx_write_high] <= p1_rdata;
      ctx_mask_q[ctx_write_high] <= m1_mask_q;
      ctx_full_q[ctx_write_high] <= m1_full_q;
    end
  end

  // A read job waits while a picked merge of its slot is still queued, so a
  // snoop that met the merge sends the merged line.
  assign read_slot_queued = (m1_valid_q && m1_slot_q == read_slot)
                            || (ctx_valid_q[0] && ctx_slot_q[0] == read_slot)
                            || (ctx_valid_q[1] && ctx_slot_q[1] == read_slot);

  assign mreq_valid = ctx_valid_q[0];
  assign mreq_entry = ctx_entry_q[0];
  assign mreq_slot = ctx_slot_q[0];
  assign mreq_payload = ctx_payload_q[0];
  assign mreq_mask = ctx_mask_q[0];
  assign mreq_full = ctx_full_q[0];

  // FILL PATH LOOKUP BY TXN
  assign fill_slot = {addr_q[fill_txn[IDX_W-1:0]][SET_W-1:0], way_q[fill_txn[IDX_W-1:0]]};
  // Both beats of a fill follow its first beat, so that a predecessor picked
  // between them cannot leave one beat merged and the other not.
  assign fill_merge = fill_got_q[fill_txn[IDX_W-1:0]] != 2'b00 ? fill_carry_q[fill_txn[IDX_W-1:0]]
                      : pred_done_q[fill_txn[IDX_W-1:0]] || pred_issued_q[fill_txn[IDX_W-1:0]];
  assign payload_busy = pq_count_q >= 3'd3;

  // READS QUEUED ON AN ENTRY'S SLOT
  // A read job queued for a slot, whether for a victim or for a snoop, must
  // still find the slot's old line, so the entry's request waits until the
  // last such job has left the queue. Each entry counts the pops it still
  // needs, loaded when its slot is chosen and when a job of its slot is pushed.
  logic [3:0]   read_wait_q [N];
  logic [3:0]   read_wait_next [N];
  logic [N-1:0] job_slot_match;
  logic         gclk_read_wait;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      job_slot_match[e] = {addr_q[e][SET_W-1:0], way_q[e]} == job_slot;
      read_wait_next[e] = read_wait_q[e] - {3'd0, job_pop && read_wait_q[e] != 4'd0};
      if ((l2_valid && l2_entry == TXN_W'(e) && (l2_kind == OP_NEW || l2_kind == OP_REPLAY))
          || (job_push && job_slot_match[e])) begin
        read_wait_next[e] = job_slot_wait;
      end
    end
  end

  clock_gate u_cg_read_wait (
    .clk         (clk),
    .enable      (job_push | job_pop | l2_valid | handoff | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_read_wait)
  );

  // A request handed a way at commit inherits the count of the way's entry.
  always_ff @(posedge gclk_read_wait) begin
    for (int e = 0; e < N; e++) begin
      if (rst) begin
        read_wait_q[e] <= '0;
      end else if (handoff && handoff_match[e]) begin
        read_wait_q[e] <= read_wait_next[commit_entry[IDX_W-1:0]];
      end else begin
        read_wait_q[e] <= read_wait_next[e];
      end
    end
  end

  // REQUEST ISSUE
  // Victims go first, since each holds a write-back buffer or a slot.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      vic_req_ready[e] = vic_live_q[e] && !vic_req_q[e] && state_q[e] != E_DRAIN && !is_lookup[e];
      own_req_ready[e] = state_q[e] == E_NEED && !gate_q[e] && (!vic_live_q[e] || !vic_dirty_q[e] || vic_read_q[e])
                         && read_wait_q[e] == 4'd0;
    end
  end

  logic [TXN_W:0] vic_req_pick;
  logic [TXN_W:0] own_req_pick;

  assign vic_req_pick = first_one(vic_req_ready);
  assign own_req_pick = first_one(own_req_ready);
  assign issue = req_ready && (vic_req_pick[TXN_W] || own_req_pick[TXN_W]);
  assign issue_victim = vic_req_pick[TXN_W];
  assign issue_entry = issue_victim ? vic_req_pick[TXN_W-1:0] : own_req_pick[TXN_W-1:0];

  always_comb begin
    if (issue_victim) begin
      issue_opcode = vic_dirty_q[issue_entry[IDX_W-1:0]] ? REQ_WRITEBACK : REQ_EVICT;
    end else if (prior_q[issue_entry[IDX_W-1:0]] == CL_O) begin
      issue_opcode = REQ_UPGRADE;
    end else if (full_q[issue_entry[IDX_W-1:0]]) begin
      issue_opcode = REQ_ITOM;
    end else begin
      issue_opcode = REQ_RDOWN;
    end
  end

  // The chosen request goes straight into the output register of the
  // request channel, which registers it.
  assign req_valid = issue;
  assign req_opcode = issue_opcode;
  assign req_txn = issue_entry;

  // ENTRY ADDRESS PORT
  // The request issue and the replay offer share one read of the address
  // fields, and the request has it first.
  logic [IDX_W-1:0]  port_entry;
  logic [LINE_W-1:0] port_line;
  logic [TAG_W-1:0]  port_vtag;

  assign port_entry = issue ? issue_entry[IDX_W-1:0] : replay_pick[IDX_W-1:0];
  assign port_line = addr_q[port_entry];
  assign port_vtag = vtag_q[port_entry];
  assign req_addr = issue_victim ? {port_vtag, port_line[SET_W-1:0]} : port_line;
  assign ev_writeback = issue && issue_opcode == REQ_WRITEBACK;

  // REPLAY OFFER

  always_comb begin
    for (int e = 0; e < N; e++) begin
      replay_ready[e] = state_q[e] == E_REPLAY;
    end
    if (rp_valid_q) begin
      replay_ready[rp_entry_q[IDX_W-1:0]] = 1'b0;
    end
    replay_pick = first_one(replay_ready);
  end

  logic replay_enable;
  logic gclk_replay;

  assign replay_enable = (((!rp_valid_q & replay_pick[TXN_W]) | replay_take) & !issue) | replay_take;

  clock_gate u_cg_replay (
    .clk         (clk),
    .enable      (replay_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_replay)
  );

  always_ff @(posedge gclk_replay) begin
    if (rst) begin
      rp_valid_q <= 1'b0;
    end else if ((!rp_valid_q || replay_take) && !issue) begin
      rp_valid_q <= replay_pick[TXN_W];
    end else if (replay_take) begin
      rp_valid_q <= 1'b0;
    end
    if ((!rp_valid_q || replay_take) && !issue) begin
      rp_entry_q <= replay_pick[TXN_W-1:0];
      rp_addr_q <= port_line;
      rp_held_q <= held_q[port_entry];
      rp_way_q <= way_q[port_entry];
    end
  end

  assign replay_valid = rp_valid_q;
  assign replay_pending = rp_valid_q || |replay_ready;
  assign replay_entry = rp_entry_q;
  assign replay_addr = rp_addr_q;
  assign replay_held = rp_held_q;
  assign replay_way = rp_way_q;

  // HELD WAYS
  // A request that replays after the commit of the request ahead on its line
  // keeps that request's way. The way stays pending only for it, so it must
  // look up in that way and no other.
  logic held_enable;
  logic gclk_held;

  assign held_enable = alloc_any | commit | l2_valid;

  clock_gate u_cg_held (
    .clk         (clk),
    .enable      (held_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_held)
  );

  always_ff @(posedge gclk_held) begin
    for (int e = 0; e < N; e++) begin
      if (rst || (alloc_any && next_entry_q == TXN_W'(e))) begin
        held_q[e] <= 1'b0;
      end else if (state_q[e] == E_WAIT && !wait_any_q[e] && !wait_victim_q[e]
                   && commit && wait_entry_q[e] == commit_entry) begin
        held_q[e] <= rel_kept && !handoff;
      end else if (l2_valid && l2_entry == TXN_W'(e) && (l2_kind == OP_NEW || l2_kind == OP_REPLAY)) begin
        held_q[e] <= l2_outcome == OUT_BLOCKED && l2_blk_kept;
      end
    end
  end

  // BYTE-VALID CLEAR AND COMPLETION ACKNOWLEDGE
  logic [TXN_W:0] bvc_pick;
  logic [TXN_W:0] ack_pick;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      bvc_ready[e] = bvc_q[e];
      ack_ready[e] = ack_q[e];
    end
    bvc_pick = first_one(bvc_ready);
    ack_pick = first_one(ack_ready & ack_after);
    if (!ack_pick[TXN_W]) begin
      ack_pick = first_one(ack_ready);
    end
  end

  // Acknowledges take turns, so none waits behind a stream of lower entries.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      ack_after[e] = TXN_W'(e) > ack_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_last_q <= '0;
    end else if (ack_taken) begin
      ack_last_q <= ack_txn;
    end
  end

  assign bvc_valid = bvc_pick[TXN_W];
  assign bvc_entry = bvc_pick[TXN_W-1:0];
  assign bvc_slot = {addr_q[bvc_entry[IDX_W-1:0]][SET_W-1:0], way_q[bvc_entry[IDX_W-1:0]]};
  assign ack_valid = ack_pick[TXN_W];
  assign ack_txn = ack_pick[TXN_W-1:0];

  // ENTRY ADDRESSES
  // Address, tag and ID fields change only at allocation and at install, so
  // each entry's copy sits behind its own gate.
  logic [N-1:0] fields_write;
  logic [N-1:0] victim_write;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      fields_write[e] = alloc_any && next_entry_q == TXN_W'(e);
      victim_write[e] = l2_valid && l2_entry == TXN_W'(e) && l2_vic_valid
                        && (l2_kind == OP_DRAIN || l2_outcome == OUT_MISS);
    end
  end

  for (genvar g = 0; g < N; g++) begin : g_fields
    logic gclk_fields;
    logic gclk_victim;

    clock_gate u_cg_fields (
      .clk         (clk),
      .enable      (fields_write[g] | rst),
      .test_enable (scan_en),
      .gated_clk   (gclk_fields)
    );

    clock_gate u_cg_victim (
      .clk         (clk),
      .enable      (victim_write[g] | rst),
      .test_enable (scan_en),
      .gated_clk   (gclk_victim)
    );

    logic [LINE_W-1:0]   addr_r;
    logic [AXI_ID_W-1:0] id_r;
    logic                full_r;
    logic                last_r;
    logic [TAG_W-1:0]    vtag_r;

    always_ff @(posedge gclk_fields) begin
      addr_r <= l0_addr;
      id_r <= lreq_id;
      full_r <= lreq_full && !ctrl_itom_off;   // ITOM_OFF: full lines take RDOWN
      last_r <= lreq_last || l0_kind == OP_NULL;
    end

    always_ff @(posedge gclk_victim) begin
      vtag_r <= l2_vic_tag;
    end

    assign addr_q[g] = addr_r;
    assign id_q[g] = id_r;
    assign full_q[g] = full_r;
    assign last_q[g] = last_r;
    assign vtag_q[g] = vtag_r;
  end

  // ENTRY STATE
  logic [3:0]          state_next [N];
  logic [WAY_W-1:0]    way_next [N];
  logic [2:0]          prior_next [N];
  logic [1:0]          own_next [N];
  logic [2:0]          req_kind_next [N];
  logic [N-1:0]        line_tail_next;
  logic [N-1:0]        id_tail_next;
  logic [N-1:0]        pred_done_next;
  logic [N-1:0]        pred_issued_next;
  logic [TXN_W-1:0]    pred_next [N];
  logic [TXN_W-1:0]    wait_entry_next [N];
  logic [N-1:0]        wait_victim_next;
  logic [N-1:0]        wait_any_next;
  logic [N-1:0]        gate_next;
  logic [1:0]          fill_got_next [N];
  logic [N-1:0]        fill_carry_next;
  logic [1:0]          fill_busy_next [N];
  logic [1:0]          merged_next [N];
  logic [N-1:0]        ack_next;
  logic [N-1:0]        bvc_next;
  logic [N-1:0]        ack_after_next;
  logic [N-1:0]        snooped_next;
  logic [N-1:0]        vic_live_next;
  logic [N-1:0]        vic_dirty_next;
  logic [N-1:0]        vic_req_next;
  logic [N-1:0]        vic_read_next;
  logic [N-1:0]        vic_out_next;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      state_next[e] = state_q[e];
      way_next[e] = way_q[e];
      prior_next[e] = prior_q[e];
      own_next[e] = own_q[e];
      req_kind_next[e] = req_kind_q[e];
      line_tail_next[e] = line_tail_q[e];
      id_tail_next[e] = id_tail_q[e];
      pred_done_next[e] = pred_done_q[e];
      pred_issued_next[e] = pred_issued_q[e];
      pred_next[e] = pred_q[e];
      wait_entry_next[e] = wait_entry_q[e];
      wait_victim_next[e] = wait_victim_q[e];
      wait_any_next[e] = wait_any_q[e];
      gate_next[e] = gate_q[e];
      fill_got_next[e] = fill_got_q[e];
      fill_carry_next[e] = fill_carry_q[e];
      fill_busy_next[e] = fill_busy_q[e];
      merged_next[e] = merged_q[e];
      ack_next[e] = ack_q[e];
      bvc_next[e] = bvc_q[e];
      ack_after_next[e] = ack_after_q[e];
      snooped_next[e] = snooped_q[e];
      vic_live_next[e] = vic_live_q[e];
      vic_dirty_next[e] = vic_dirty_q[e];
      vic_req_next[e] = vic_req_q[e];
      vic_read_next[e] = vic_read_q[e];
      vic_out_next[e] = vic_out_q[e];
      if (rst) begin
        state_next[e] = E_FREE;
        way_next[e] = '0;
        prior_next[e] = CL_I;
        own_next[e] = OWN_E;
        req_kind_next[e] = REQ_RDOWN;
        line_tail_next[e] = 1'b0;
        id_tail_next[e] = 1'b0;
        pred_done_next[e] = 1'b1;
        pred_issued_next[e] = 1'b1;
        pred_next[e] = '0;
        wait_entry_next[e] = '0;
        wait_victim_next[e] = 1'b0;
        wait_any_next[e] = 1'b0;
        gate_next[e] = 1'b0;
        fill_got_next[e] = '0;
        fill_busy_next[e] = '0;
        merged_next[e] = '0;
        ack_next[e] = 1'b0;
        bvc_next[e] = 1'b0;
        ack_after_next[e] = 1'b0;
        snooped_next[e] = 1'b0;
        vic_live_next[e] = 1'b0;
        vic_dirty_next[e] = 1'b0;
        vic_req_next[e] = 1'b0;
        vic_read_next[e] = 1'b0;
        vic_out_next[e] = 1'b0;
      end else begin

        // allocation at L0
        if (alloc_any && next_entry_q == TXN_W'(e)) begin
          case (l0_kind)
            OP_NULL: state_next[e] = E_NULL;
            OP_DRAIN: state_next[e] = E_DRAIN;
            default: state_next[e] = E_LOOKUP;
          endcase
          line_tail_next[e] = l0_kind == OP_NEW;
          id_tail_next[e] = l0_kind != OP_DRAIN;
          pred_done_next[e] = l0_kind == OP_DRAIN || !pred_found || (commit && commit_entry == pred_entry);
          pred_issued_next[e] = l0_kind == OP_DRAIN || !pred_found || pred_picked;
          pred_next[e] = pred_entry;
          wait_any_next[e] = 1'b0;
          fill_got_next[e] = '0;
          merged_next[e] = '0;
          ack_next[e] = 1'b0;
          bvc_next[e] = 1'b0;
          ack_after_next[e] = 1'b0;
          snooped_next[e] = 1'b0;
          vic_live_next[e] = 1'b0;
          vic_req_next[e] = 1'b0;
          vic_read_next[e] = 1'b0;
          vic_out_next[e] = 1'b0;
        end
        if (alloc_line && tail_pick[TXN_W] && tail_pick[TXN_W-1:0] == TXN_W'(e)) begin
          line_tail_next[e] = 1'b0;
        end
        if (alloc_any && l0_kind != OP_DRAIN && pred_found && pred_entry == TXN_W'(e)) begin
          id_tail_next[e] = 1'b0;
        end

        // replay taken at L0
        if (replay_take && l0_entry == TXN_W'(e)) begin
          state_next[e] = E_LOOKUP;
        end

        // lookup result at L2
        if (l2_valid && l2_entry == TXN_W'(e) && (l2_kind == OP_NEW || l2_kind == OP_REPLAY)) begin
          way_next[e] = l2_way;
          prior_next[e] = l2_prior;
          case (l2_outcome)
            OUT_BLOCKED: begin
              state_next[e] = l2_blk_released ? E_REPLAY : E_WAIT;
              if (l2_blk_kept) begin
                way_next[e] = way_q[l2_blk_entry[IDX_W-1:0]];
              end
              wait_entry_next[e] = l2_blk_entry;
              wait_victim_next[e] = l2_blk_victim_side;
              wait_any_next[e] = 1'b0;
            end
            OUT_SET_FULL: begin
              state_next[e] = (rel_any || rel_any_q != 2'b00) ? E_REPLAY : E_WAIT;
              wait_any_next[e] = 1'b1;
            end
            OUT_OWN: begin
              state_next[e] = E_OWN;
              own_next[e] = OWN_M;
            end
            OUT_NEED: begin
              state_next[e] = E_NEED;
            end
            default: begin
              state_next[e] = E_NEED;
              prior_next[e] = CL_I;
              vic_live_next[e] = l2_vic_valid;
              vic_dirty_next[e] = l2_vic_dirty;
              gate_next[e] = l2_gate && !l2_blk_released;
              wait_entry_next[e] = l2_blk_entry;
            end
          endcase
        end
        if (l2_valid && l2_entry == TXN_W'(e) && l2_kind == OP_DRAIN) begin
          way_next[e] = l2_way;
          state_next[e] = l2_vic_valid ? E_VICTIM : E_FREE;
          vic_live_next[e] = l2_vic_valid;
          vic_dirty_next[e] = l2_vic_dirty;
        end

        // snoop result at L2
        if (l2_snoop_line_q[e] && merge_locked[e]) begin
          snooped_next[e] = 1'b1;
        end
        if (l2_snp_update && l2_snp_entry == TXN_W'(e)) begin
          prior_next[e] = l2_snp_class == CL_O ? CL_O : (l2_snp_class == CL_S ? CL_S : CL_I);
          if (state_q[e] == E_OWN) begin
            state_next[e] = E_NEED;
          end
        end

        // releases of waiting requests
        if (gate_q[e] && victim_done && wait_entry_q[e] == rsp_in_txn) begin
          gate_next[e] = 1'b0;
        end
        if (state_q[e] == E_WAIT) begin
          if (wait_any_q[e] ? rel_any
              : (wait_victim_q[e] ? (victim_done && wait_entry_q[e] == rsp_in_txn)
                                  : (commit && wait_entry_q[e] == commit_entry))) begin
            state_next[e] = E_REPLAY;
          end
          if (!wait_any_q[e] && !wait_victim_q[e] && commit && wait_entry_q[e] == commit_entry) begin
            way_next[e] = way_q[commit_entry[IDX_W-1:0]];
          end
        end
        if (handoff && handoff_match[e]) begin
          state_next[e] = E_OWN;
          own_next[e] = OWN_M;
          way_next[e] = way_q[commit_entry[IDX_W-1:0]];
        end
        if (commit && pred_q[e] == commit_entry && !(alloc_any && next_entry_q == TXN_W'(e))) begin
          pred_done_next[e] = 1'b1;
        end
        if (merge_pick && pred_q[e] == merge_entry && !(alloc_any && next_entry_q == TXN_W'(e))) begin
          pred_issued_next[e] = 1'b1;
        end

        // request issue
        if (issue && issue_victim && issue_entry == TXN_W'(e)) begin
          vic_out_next[e] = 1'b1;
        end
        if (issue && issue_entry == TXN_W'(e)) begin
          if (issue_victim) begin
            vic_req_next[e] = 1'b1;
          end else begin
            state_next[e] = E_SENT;
            req_kind_next[e] = issue_opcode;
            fill_got_next[e] = '0;
          end
        end

        // grants and write-back completions
        if (rsp_in_valid && rsp_in_txn == TXN_W'(e)) begin
          if (rsp_in_opcode == GNT_OWN && state_q[e] == E_SENT) begin
            state_next[e] = E_OWN;
            if (req_kind_q[e] == REQ_ITOM) begin
              own_next[e] = OWN_P;
              bvc_next[e] = 1'b1;
            end else begin
              own_next[e] = OWN_M;
              ack_next[e] = 1'b1;
            end
          end
          if (rsp_in_opcode == GNT_WB_DONE) begin
            vic_live_next[e] = 1'b0;
          end
        end

        // fill beats
        if (fill_valid && fill_txn == TXN_W'(e)) begin
          fill_got_next[e][fill_beat] = 1'b1;
          if (fill_got_q[e] == 2'b00) begin
            fill_carry_next[e] = fill_merge;
          end
          fill_busy_next[e][fill_beat] = 1'b1;
          if (fill_got_q[e][!fill_beat] && state_q[e] == E_SENT) begin
            state_next[e] = E_OWN;
            own_next[e] = OWN_E;
            ack_next[e] = 1'b1;
          end
        end
        if (fill_done_valid && fill_done_entry == TXN_W'(e)) begin
          fill_busy_next[e][fill_done_beat] = 1'b0;
          if (fill_done_merged) begin
            merged_next[e][fill_done_beat] = 1'b1;
            if (merged_q[e][!fill_done_beat] && state_q[e] == E_OWN) begin
              state_next[e] = E_MERGED;
            end
          end
        end

        // merges
        // A line granted by ITOM that is picked before its mask is cleared
        // skips the clear and acknowledges after the merge, so no snoop can
        // find it half written.
        if (merge_pick && merge_entry == TXN_W'(e)) begin
          state_next[e] = E_MERGING;
          if (bvc_q[e]) begin
            bvc_next[e] = 1'b0;
            ack_after_next[e] = 1'b1;
          end
        end
        if (merge_done_valid && merge_done_entry == TXN_W'(e)) begin
          state_next[e] = E_MERGED;
          if (ack_after_q[e]) begin
            ack_after_next[e] = 1'b0;
            ack_next[e] = 1'b1;
          end
        end

        // byte-valid clear, acknowledge
        if (bvc_done && bvc_entry == TXN_W'(e)) begin
          bvc_next[e] = 1'b0;
          ack_next[e] = 1'b1;
        end
        if (ack_taken && ack_txn == TXN_W'(e)) begin
          ack_next[e] = 1'b0;
        end

        // victim data
        if (vread_done_valid && vread_done_txn == TXN_W'(e)) begin
          vic_read_next[e] = 1'b1;
        end

        // commit, and the end of an entry once its victim and acknowledge are done
        if (state_q[e] == E_VICTIM && !vic_live_q[e] && !ack_q[e]) begin
          state_next[e] = E_FREE;
        end
        if (commit && commit_entry == TXN_W'(e)) begin
          line_tail_next[e] = 1'b0;
          id_tail_next[e] = 1'b0;
          state_next[e] = E_VICTIM;
        end
      end
    end
  end

  localparam int ENTRY_W = 49;

  // An entry's gate opens for the events that change it, in the same terms
  // as the updates below, so the decoders are shared.
  logic [N-1:0] entry_enable;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      entry_enable[e] = (alloc_any && next_entry_q == TXN_W'(e))
                        || (alloc_line && tail_pick[TXN_W] && tail_pick[TXN_W-1:0] == TXN_W'(e))
                        || (alloc_any && l0_kind != OP_DRAIN && pred_found && pred_entry == TXN_W'(e))
                        || (replay_take && l0_entry == TXN_W'(e))
                        || (l2_valid && l2_entry == TXN_W'(e)) || (l2_snoop_line_q[e] && merge_locked[e])
                        || (l2_snp_update && l2_snp_entry == TXN_W'(e))
                        || ((gate_q[e] || state_q[e] == E_WAIT) && victim_done && wait_entry_q[e] == rsp_in_txn)
                        || (state_q[e] == E_WAIT && (wait_any_q[e] ? rel_any : commit && wait_entry_q[e] == commit_entry))
                        || (commit && (commit_entry == TXN_W'(e) || pred_q[e] == commit_entry))
                        || (merge_pick && (merge_entry == TXN_W'(e) || pred_q[e] == merge_entry))
                        || (issue && issue_entry == TXN_W'(e))
                        || (rsp_in_valid && rsp_in_txn == TXN_W'(e)) || (fill_valid && fill_txn == TXN_W'(e))
                        || (fill_done_valid && fill_done_entry == TXN_W'(e))
                        || (merge_done_valid && merge_done_entry == TXN_W'(e))
                        || (bvc_done && bvc_entry == TXN_W'(e)) || (ack_taken && ack_txn == TXN_W'(e))
                        || (vread_done_valid && vread_done_txn == TXN_W'(e))
                        || (state_q[e] == E_VICTIM && !vic_live_q[e] && !ack_q[e]);
    end
  end

  for (genvar g = 0; g < N; g++) begin : g_entry
    logic [ENTRY_W-1:0] entry_r;
    logic [ENTRY_W-1:0] entry_next;
    logic               gclk_entry;

    assign entry_next = {state_next[g], way_next[g], prior_next[g], own_next[g], req_kind_next[g],
                        line_tail_next[g], id_tail_next[g], pred_done_next[g], pred_issued_next[g],
                        pred_next[g], wait_entry_next[g], wait_victim_next[g], wait_any_next[g], gate_next[g],
                        fill_got_next[g], fill_carry_next[g], fill_busy_next[g], merged_next[g], ack_next[g],
                        bvc_next[g],
                        ack_after_next[g], snooped_next[g], vic_live_next[g], vic_dirty_next[g],
                        vic_req_next[g], vic_read_next[g], vic_out_next[g]};

    clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (entry_enable[g] | rst),
      .test_enable (scan_en),
      .gated_clk   (gclk_entry)
    );

    always_ff @(posedge gclk_entry) begin
      entry_r <= entry_next;
    end

    assign {state_q[g], way_q[g], prior_q[g], own_q[g], req_kind_q[g], line_tail_q[g], id_tail_q[g],
            pred_done_q[g], pred_issued_q[g], pred_q[g], wait_entry_q[g], wait_victim_q[g], wait_any_q[g],
            gate_q[g], fill_got_q[g], fill_carry_q[g], fill_busy_q[g], merged_q[g], ack_q[g], bvc_q[g],
            ack_after_q[g],
            snooped_q[g], vic_live_q[g], vic_dirty_q[g], vic_req_q[g], vic_read_q[g], vic_out_q[g]} = entry_r;
  end

  // PAYLOAD RAMS
  // Both hold the same word, so the fill path reads one while the merge path
  // reads the other. A new request writes the merge copy in the next cycle,
  // from a register, so the merge pick need not wait for the lookup's
  // arbitration. Its entry cannot own its line before that write. The fill
  // copy is written from a short queue in cycles without a fill, and a fill
  // whose own entry is still queued takes the word from the queue.
  // The second beat of a fill that follows its first beat in the next cycle
  // takes the word that beat read, so the queue can write in that cycle.
  localparam int PQ = 4;

  logic [13:0]      payload_new;
  logic             pq_valid_q [PQ];
  logic [TXN_W-1:0] pq_entry_q [PQ];
  logic [13:0]      pq_data_q [PQ];
  logic             pq_drain;
  logic [2:0]       pq_tail;
  logic             pq_hit;
  logic [13:0]      pq_hit_data;
  logic             f1_hit_q;
  logic [13:0]      f1_hit_data_q;
  logic [27:0]      p0_rdata;
  logic             fill_prev_q;                 // a fill beat entered in the last cycle
  logic [TXN_W-1:0] fill_prev_txn_q;
  logic             fill_reuse;

  assign payload_new = {lreq_has, lreq_beat1, lreq_beat0};

  logic gclk_payload_write;

  clock_gate u_cg_payload_write (
    .clk         (clk),
    .enable      (alloc_line | pw_valid_q | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_payload_write)
  );

  always_ff @(posedge gclk_payload_write) begin
    if (rst) begin
      pw_valid_q <= 1'b0;
    end else begin
      pw_valid_q <= alloc_line;
    end
    if (alloc_line) begin
      pw_entry_q <= next_entry_q;
      pw_data_q <= payload_new;
    end
  end

  assign fill_reuse = fill_valid && fill_prev_q && fill_prev_txn_q == fill_txn;
  assign pq_drain = pq_valid_q[0] && (!fill_valid || fill_reuse);
  assign pq_tail = pq_count_q - {2'd0, pq_drain};
  assign payload_wdata = {14'd0, pq_data_q[0]};

  logic gclk_payload_queue;

  clock_gate u_cg_payload_queue (
    .clk         (clk),
    .enable      (pq_drain | alloc_line | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_payload_queue)
  );

  always_ff @(posedge gclk_payload_queue) begin
    if (rst) begin
      pq_count_q <= '0;
      for (int q = 0; q < PQ; q++) begin
        pq_valid_q[q] <= 1'b0;
      end
    end else begin
      pq_count_q <= pq_tail + {2'd0, alloc_line};
      for (int q = 0; q < PQ; q++) begin
        if (pq_drain) begin
          if (q < PQ - 1) begin
            pq_valid_q[q] <= pq_valid_q[q+1];
            pq_entry_q[q] <= pq_entry_q[q+1];
            pq_data_q[q] <= pq_data_q[q+1];
          end else begin
            pq_valid_q[q] <= 1'b0;
          end
        end
        if (alloc_line && pq_tail == 3'(q)) begin
          pq_valid_q[q] <= 1'b1;
          pq_entry_q[q] <= next_entry_q;
          pq_data_q[q] <= payload_new;
        end
      end
    end
  end

  always_comb begin
    pq_hit = 1'b0;
    pq_hit_data = pq_data_q[0];
    for (int q = 0; q < PQ; q++) begin
      if (pq_valid_q[q] && pq_entry_q[q] == fill_txn) begin
        pq_hit = 1'b1;
        pq_hit_data = pq_data_q[q];
      end
    end
  end

  logic gclk_fill_hit;

  clock_gate u_cg_fill_hit (
    .clk         (clk),
    .enable      (fill_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_fill_hit)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_prev_q <= 1'b0;
    end else begin
      fill_prev_q <= fill_valid;
    end
  end

  always_ff @(posedge gclk_fill_hit) begin
    fill_prev_txn_q <= fill_txn;
    f1_hit_q <= pq_hit || fill_reuse;
    f1_hit_data_q <= fill_reuse ? fill_payload[13:0] : pq_hit_data;
  end

  assign fill_payload = f1_hit_q ? {14'd0, f1_hit_data_q} : p0_rdata;

  always_comb begin
    p0_ce = 1'b0;
    p0_we = 1'b0;
    p0_addr = fill_txn;
    p1_ce = 1'b0;
    p1_we = 1'b0;
    p1_addr = merge_entry;
    if (fill_valid && !fill_reuse) begin
      p0_ce = 1'b1;
    end else if (pq_drain) begin
      p0_ce = 1'b1;
      p0_we = 1'b1;
      p0_addr = pq_entry_q[0];
    end
    if (pw_valid_q) begin
      p1_ce = 1'b1;
      p1_we = 1'b1;
      p1_addr = pw_entry_q;
    end else if (merge_pick) begin
      p1_ce = 1'b1;
    end
  end

  sram_64x28 u_payload0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (p0_ce),
    .we          (p0_we),
    .addr        (p0_addr),
    .wdata       (payload_wdata),
    .rdata       (p0_rdata),
    .bist_sel    (bist_sel[0]),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_err    (bist_err[0])
  );

  sram_64x28 u_payload1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (p1_ce),
    .we          (p1_we),
    .addr        (p1_addr),
    .wdata       ({14'd0, pw_data_q}),
    .rdata       (p1_rdata),
    .bist_sel    (bist_sel[1]),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_err    (bist_err[1])
  );

  // STATUS
  logic [N-1:0] waiting;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      waiting[e] = (state_q[e] == E_FREE || state_q[e] == E_SENT || state_q[e] == E_WAIT
                    || (state_q[e] == E_VICTIM && vic_live_q[e]) || (state_q[e] == E_OWN && !pred_done_q[e])
                    || (state_q[e] == E_NULL && !pred_done_q[e]))
                   && !ack_q[e] && !bvc_q[e] && (!vic_live_q[e] || vic_req_q[e]);
    end
  end

  assign empty = ~|valid;
  logic [N-1:0] null_entry;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      null_entry[e] = state_q[e] == E_NULL;
    end
  end

  assign lines_empty = ~|(line_live | null_entry);
  assign busy = ~&waiting || rp_valid_q || m1_valid_q || ctx_valid_q[0] || l1_valid_q || pq_valid_q[0];

endmodule
