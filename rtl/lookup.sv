// Tag RAM with its tag loop, shared by line lookups, snoops and the drain walk.
module lookup
  import ioca_pkg::*;
#(
  parameter int TRACKER_DEPTH = 24
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // CONTROL
  input  logic                     link_ok,
  input  logic                     mbist_busy,
  input  logic                     mbist_run_end,
  input  logic                     ctrl_drain,
  input  logic                     drain_quiet,
  output logic                     clear_done,
  output logic                     clearing,
  output logic                     walk_done,
  output logic                     busy,

  // SNOOP QUEUE HEAD
  input  logic                     snp_valid,
  input  logic [1:0]               snp_opcode,
  input  logic [LINE_W-1:0]        snp_addr,
  input  logic [SNP_ID_W-1:0]      snp_id,
  output logic                     snp_pop,

  // LINE REQUEST QUEUE HEAD
  input  logic                     lreq_valid,
  input  logic [LINE_W-1:0]        lreq_addr,
  input  logic                     lreq_null,
  output logic                     lreq_pop,

  // REPLAY FROM THE TRACKER
  input  logic                     replay_valid,
  input  logic                     replay_pending,
  input  logic [TXN_W-1:0]         replay_entry,
  input  logic [LINE_W-1:0]        replay_addr,
  input  logic                     replay_held,
  input  logic [WAY_W-1:0]         replay_way,
  output logic                     replay_take,

  // TRACKER AT L0
  input  logic                     alloc_valid,
  input  logic [TXN_W-1:0]         alloc_entry,
  input  logic                     payload_busy,
  input  logic [3:0]               job_space,
  output logic                     l0_fire,
  output logic [2:0]               l0_kind,
  output logic [LINE_W-1:0]        l0_addr,
  output logic [TXN_W-1:0]         l0_entry,

  // TRACKER AT L1
  input  logic                     blk_valid,
  input  logic [TXN_W-1:0]         blk_entry,
  input  logic                     blk_victim_side,
  input  logic                     snp_ent_valid,
  input  logic [TXN_W-1:0]         snp_ent_entry,
  input  logic [2:0]               snp_ent_class,
  input  logic [WAY_W-1:0]         snp_ent_way,
  input  logic                     snp_vic_valid,
  input  logic [TXN_W-1:0]         snp_vic_entry,
  input  logic                     snp_vic_dirty,
  input  logic [WAY_W-1:0]         snp_vic_way,

  // L2 RESULT TO THE TRACKER
  output logic                     l2_valid,
  output logic [2:0]               l2_kind,
  output logic [TXN_W-1:0]         l2_entry,
  output logic [2:0]               l2_outcome,
  output logic [2:0]               l2_prior,
  output logic [WAY_W-1:0]         l2_way,
  output logic                     l2_vic_valid,
  output logic                     l2_vic_dirty,
  output logic [TAG_W-1:0]         l2_vic_tag,
  output logic [TXN_W-1:0]         l2_blk_entry,
  output logic                     l2_blk_victim_side,
  output logic                     l2_gate,
  output logic                     l2_snp_update,
  output logic [TXN_W-1:0]         l2_snp_entry,
  output logic [2:0]               l2_snp_class,

  // VICTIM STATE FROM THE TRACKER
  input  logic [TRACKER_DEPTH-1:0] vic_read_done,

  // PENDING-WAY RELEASE AT COMMIT
  input  logic                     release_valid,
  input  logic [SLOT_W-1:0]        release_slot,

  // READ JOBS ON THE LINE DATA
  output logic                     job_push,
  output logic                     job_kind,
  output logic [SLOT_W-1:0]        job_slot,
  output logic [TXN_W-1:0]         job_txn,
  output logic [SNP_ID_W-1:0]      job_snoop_id,
  output logic                     job_partial,
  output logic [2:0]               job_seq,

  // SNOOP ON A VICTIM STILL IN THE WRITE-BACK BUFFER
  output logic                     attach_valid,
  output logic [TXN_W-1:0]         attach_txn,
  output logic [SNP_ID_W-1:0]      attach_id,
  output logic [2:0]               attach_seq,
  input  logic                     attach_ok,

  // SNOOP RESPONSE
  output logic                     rsp_push,
  output logic [2:0]               rsp_opcode,
  output logic [SNP_ID_W-1:0]      rsp_id,
  output logic                     rsp_data,

  // TAG RAM MBIST
  input  logic                     bist_sel,
  input  logic                     bist_ce,
  input  logic                     bist_we,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_data,
  input  logic                     bist_check,
  input  logic                     bist_expect,
  output logic                     bist_err
);

  localparam int USED_W = WAYS * WAY_BITS;
  localparam int IDX_W = $clog2(TRACKER_DEPTH);

  // CLEAR AND DRAIN WALK
  logic              clear_active_q;
  logic              clear_done_q;
  logic [SET_W-1:0]  clear_set_q;
  logic              walk_active_q;
  logic              walk_done_q;
  logic              walk_inflight_q;
  logic [SET_W-1:0]  walk_set_q;

  // L0 ARBITRATION
  logic              port_free;
  logic              job_room;
  logic              take_snoop;
  logic              take_replay;
  logic              take_new;
  logic              take_drain;
  logic              snoop_forced;               // answered I without the RAM
  logic              snoop_read;
  logic              snoop_inflight_q;
  logic [SET_W-1:0]  l0_set;
  logic [1:0]        l0_opcode;

  // L1 STAGE
  logic              l1_valid_q;
  logic [2:0]        l1_kind_q;
  logic [LINE_W-1:0] l1_addr_q;
  logic [TXN_W-1:0]  l1_entry_q;
  logic [1:0]        l1_opcode_q;
  logic [SNP_ID_W-1:0] l1_snoop_id_q;
  logic              l1_bypass_q;                // previous op was on the same set
  logic              l1_mbist_q;
  logic [WAYS-1:0]   l1_pend_q;
  logic              l1_held_q;                  // replay keeps the way of its line
  logic [WAY_W-1:0]  l1_held_way_q;
  logic [2:0]        l1_plru_q;
  logic              l1_vic_bypass_q;            // op two ahead chose this line as victim
  logic [TXN_W-1:0]  l1_vic_bypass_entry_q;
  logic              l1_vic_bypass_dirty_q;
  logic [WAY_W-1:0]  l1_vic_bypass_way_q;
  logic              l1_pend_hit_q;              // set has a deferred write
  logic [USED_W-1:0] l1_pend_word_q;

  // DEFERRED TAG WRITES
  logic              dw_valid_q [2];
  logic [SET_W-1:0]  dw_set_q [2];
  logic [USED_W-1:0] dw_word_q [2];
  logic              dw_write;                   // oldest deferred write goes to the RAM
  logic              l2_write_now;
  logic              l2_defer;
  logic              l0_pend_hit;
  logic [USED_W-1:0] l0_pend_word;

  // L2 STAGE
  logic              l2_valid_q;
  logic [2:0]        l2_kind_q;
  logic [SET_W-1:0]  l2_set_q;
  logic [TXN_W-1:0]  l2_entry_q;
  logic [USED_W-1:0] l2_word_q;
  logic              l2_write_q;
  logic [WAYS-1:0]   l2_pend_q;
  logic [2:0]        l2_plru_q;
  logic [2:0]        l2_outcome_q;
  logic [2:0]        l2_prior_q;
  logic [WAY_W-1:0]  l2_way_q;
  logic              l2_vic_valid_q;
  logic              l2_vic_dirty_q;
  logic [TAG_W-1:0]  l2_vic_tag_q;
  logic [TXN_W-1:0]  l2_blk_entry_q;
  logic              l2_blk_victim_side_q;
  logic              l2_gate_q;                  // miss waits for a victim's write-back
  logic              l2_snp_update_q;
  logic [TXN_W-1:0]  l2_snp_entry_q;
  logic [2:0]        l2_snp_class_q;
  logic              l2_rsp_valid_q;
  logic [2:0]        l2_rsp_q;
  logic [SNP_ID_W-1:0] l2_snoop_id_q;
  logic              l2_data_q;                  // snoop needs line data from its slot
  logic              l2_partial_q;
  logic              l2_snp_victim_q;            // snoop met a dirty victim
  logic [TXN_W-1:0]  l2_snp_vic_entry_q;

  // SET STATE ARRAYS
  logic [WAYS-1:0]   pend_q [64];
  logic [2:0]        plru_q [64];
  logic [WAYS-1:0]   l0_pend;
  logic [2:0]        l0_plru;

  // TAG RAM PORT
  logic              ram_ce;
  logic              ram_we;
  logic [SET_W-1:0]  ram_addr;
  logic [TAG_WORD_W-1:0] ram_wdata;
  logic [TAG_WORD_W-1:0] ram_rdata;

  // L1 TAG LOOP
  logic [USED_W-1:0] word;
  logic [WAYS-1:0]   pend;
  logic [2:0]        plru;
  logic [2:0]        way_state [WAYS];
  logic [TAG_W-1:0]  way_tag [WAYS];
  logic [WAYS-1:0]   way_valid;
  logic [WAYS-1:0]   way_hit;
  logic              hit;
  logic [WAY_W-1:0]  hit_way;
  logic [2:0]        hit_state;
  logic [WAYS-1:0]   candidate;
  logic [WAYS-1:0]   empty;
  logic [WAY_W-1:0]  plru_way;
  logic              victim_found;
  logic [WAY_W-1:0]  victim_way;
  logic [WAYS-1:0]   drain_ways;
  logic              drain_found;
  logic [WAY_W-1:0]  drain_way;
  logic              vic_bypass_now;
  logic              blocked;
  logic [TXN_W-1:0]  blocked_entry;
  logic              blocked_victim_side;
  logic [2:0]        ram_class;
  logic [6:0]        ent_outcome;
  logic [6:0]        ram_outcome;
  logic [2:0]        ram_next_state;

  logic              n_write;
  logic [USED_W-1:0] n_word;
  logic [WAYS-1:0]   n_pend;
  logic [2:0]        n_plru;
  logic              n_touch;
  logic [2:0]        n_outcome;
  logic [2:0]        n_prior;
  logic [WAY_W-1:0]  n_way;
  logic              n_vic_valid;
  logic              n_vic_dirty;
  logic [TAG_W-1:0]  n_vic_tag;
  logic              n_snp_update;
  logic [2:0]        n_snp_class;
  logic              n_rsp_valid;
  logic [2:0]        n_rsp;
  logic              n_data;
  logic              n_partial;
  logic              n_snp_victim;

  // L2 VICTIM SNOOP
  logic              vic_held;

  // CLEAR AFTER RESET AND AFTER MBIST
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active_q <= 1'b1;
      clear_done_q <= 1'b0;
      clear_set_q <= '0;
    end else if (mbist_run_end) begin
      clear_active_q <= 1'b1;
      clear_set_q <= '0;
    end else if (clear_active_q && !mbist_busy) begin
      clear_set_q <= clear_set_q + 1'b1;
      if (&clear_set_q) begin
        clear_active_q <= 1'b0;
        clear_done_q <= 1'b1;
      end
    end
  end

  assign clearing = clear_active_q;
  assign clear_done = clear_done_q;

  // DRAIN WALK
  // The walk starts once no line request is left, and goes through every set
  // one operation at a time, staying on a set while it still finds a line.
  always_ff @(posedge clk) begin
    if (rst || !ctrl_drain) begin
      walk_active_q <= 1'b0;
      walk_done_q <= 1'b0;
      walk_set_q <= '0;
      walk_inflight_q <= 1'b0;
    end else begin
      if (!walk_active_q && !walk_done_q && drain_quiet) begin
        walk_active_q <= 1'b1;
      end
      if (take_drain) begin
        walk_inflight_q <= 1'b1;
      end
      if (l2_valid_q && l2_kind_q == OP_DRAIN) begin
        walk_inflight_q <= 1'b0;
        if (!l2_vic_valid_q) begin
          walk_set_q <= walk_set_q + 1'b1;
          if (&walk_set_q) begin
            walk_active_q <= 1'b0;
            walk_done_q <= 1'b1;
          end
        end
      end
    end
  end

  assign walk_done = walk_done_q;

  // L0 ARBITRATION
  // Snoops go first. An op that may leave a read job needs room for it behind
  // the two ops ahead of it.
  // A snoop reads the RAM even when a write is due, and the write waits in a
  // short queue, so a snoop is never held back by lookups. Other ops wait
  // until no write is due.
  assign port_free = !l2_write_q && !dw_valid_q[0] && !clear_active_q;
  // The job room counts the ops ahead, which may still push a job, and keeps
  // a place for each snoop credit. A snoop's credit returns only once its
  // read job has left the queue, so the snoops that the home may have in
  // flight never need more places than are kept, and a snoop finds room
  // without waiting even while the home holds back data-out credits.
  logic [3:0] job_ahead;

  assign job_ahead = {3'd0, l1_valid_q} + {3'd0, l2_valid_q};
  assign job_room = {1'b0, job_space} >= 4'(SNP_CREDITS + 1) + job_ahead;

  assign snoop_forced = mbist_busy || clear_active_q;
  assign take_snoop = snp_valid && !snoop_inflight_q && (snoop_forced || {1'b0, job_space} >= 4'd1 + job_ahead);
  assign snoop_read = take_snoop && !snoop_forced;
  assign take_replay = !take_snoop && replay_valid && port_free && job_room
                       && link_ok && !mbist_busy;
  // SET SPACE FOR A NEW REQUEST
  // A new request waits at the head of the queue while its set may have no
  // way left, counting the op one stage ahead. Younger requests then cannot
  // take ways ahead of it, and every way holder of a full set is older than
  // the requests that wait for it.
  // A release in this cycle is left out and counts from the next one, since
  // it comes from the tracker's commit pick late in the cycle.
  logic [SET_W-1:0] new_set;
  logic [WAYS-1:0]  new_pend;
  logic             set_maybe_full;

  assign new_set = lreq_addr[SET_W-1:0];

  always_comb begin
    new_pend = pend_q[new_set];
    if (l2_valid_q && l2_set_q == new_set) begin
      new_pend = l2_pend_q;
    end
    set_maybe_full = &new_pend;
    if (l1_valid_q && (l1_kind_q == OP_NEW || l1_kind_q == OP_REPLAY) && l1_addr_q[SET_W-1:0] == new_set
        && (new_pend[0] && new_pend[1] && (new_pend[2] || new_pend[3])
            || new_pend[2] && new_pend[3] && (new_pend[0] || new_pend[1]))) begin
      set_maybe_full = 1'b1;
    end
  end

  assign take_new = !take_snoop && !take_replay && !replay_pending && lreq_valid && alloc_valid
                    && (lreq_null || !set_maybe_full)
                    && port_free && job_room && !payload_busy && link_ok && !mbist_busy;
  assign take_drain = !take_snoop && !take_replay && !lreq_valid && walk_active_q
                      && !walk_inflight_q && alloc_valid && port_free && job_room
                      && link_ok && !mbist_busy;

  assign l0_fire = take_snoop || take_replay || take_new || take_drain;
  assign snp_pop = l1_valid_q && l1_kind_q == OP_SNOOP;
  assign lreq_pop = take_new;
  assign replay_take = take_replay;

  // The op's kind and address are chosen without take_new, whose set test
  // comes late, since the tracker's CAM compares the address in this cycle.
  // The drain walk runs only while the line request queue is empty, so a
  // queued request stands for the op whenever l0_fire is set.
  always_comb begin
    l0_kind = OP_DRAIN;
    l0_addr = {{(LINE_W - SET_W){1'b0}}, walk_set_q};
    l0_entry = alloc_entry;
    l0_opcode = snp_opcode;
    if (take_snoop) begin
      l0_kind = OP_SNOOP;
      l0_addr = snp_addr;
    end else if (take_replay) begin
      l0_kind = OP_REPLAY;
      l0_addr = replay_addr;
      l0_entry = replay_entry;
    end else if (lreq_valid) begin
      l0_kind = lreq_null ? OP_NULL : OP_NEW;
      l0_addr = lreq_addr;
    end
  end

  assign l0_set = l0_addr[SET_W-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      snoop_inflight_q <= 1'b0;
    end else if (take_snoop) begin
      snoop_inflight_q <= 1'b1;
    end else if (l1_valid_q && l1_kind_q == OP_SNOOP) begin
      snoop_inflight_q <= 1'b0;
    end
  end

  // SET STATE READ AT L0
  // The op in L2 writes its set's pending and PLRU bits at the end of this
  // cycle, so its values are taken over here.
  always_comb begin
    l0_pend = pend_q[l0_set];
    l0_plru = plru_q[l0_set];
    if (l2_valid_q && l2_set_q == l0_set) begin
      l0_pend = l2_pend_q;
      l0_plru = l2_plru_q;
    end
    if (release_valid && release_slot[SLOT_W-1:WAY_W] == l0_set) begin
      l0_pend[release_slot[WAY_W-1:0]] = 1'b0;
    end
  end

  // L1 REGISTERS
  // The fields are written only with a new op, not when the stage empties.
  logic gclk_l1;

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_valid_q <= 1'b0;
    end else begin
      l1_valid_q <= l0_fire;
    end
  end

  clock_gate u_cg_l1 (
    .clk         (clk),
    .enable      (l0_fire | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_l1)
  );

  always_ff @(posedge gclk_l1) begin
    l1_kind_q <= l0_kind;
    l1_addr_q <= l0_addr;
    l1_entry_q <= l0_entry;
    l1_opcode_q <= l0_opcode;
    l1_snoop_id_q <= snp_id;
    l1_bypass_q <= l1_valid_q && l1_kind_q != OP_NULL && !l1_mbist_q && l1_addr_q[SET_W-1:0] == l0_set;
    l1_mbist_q <= take_snoop && snoop_forced;
    l1_pend_q <= l0_pend;
    l1_held_q <= take_replay && replay_held;
    l1_held_way_q <= replay_way;
    l1_plru_q <= l0_plru;
    l1_vic_bypass_q <= l2_valid_q && l2_vic_valid_q && {l2_vic_tag_q, l2_set_q} == l0_addr;
    l1_vic_bypass_entry_q <= l2_entry_q;
    l1_vic_bypass_dirty_q <= l2_vic_dirty_q;
    l1_vic_bypass_way_q <= l2_way_q;
    l1_pend_hit_q <= l0_pend_hit;
    l1_pend_word_q <= l0_pend_word;
  end

  // DEFERRED WRITE QUEUE
  always_comb begin
    l0_pend_hit = 1'b0;
    l0_pend_word = dw_word_q[0];
    if (dw_valid_q[0] && dw_set_q[0] == l0_set) begin
      l0_pend_hit = 1'b1;
      l0_pend_word = dw_word_q[0];
    end
    if (dw_valid_q[1] && dw_set_q[1] == l0_set) begin
      l0_pend_hit = 1'b1;
      l0_pend_word = dw_word_q[1];
    end
    if (l2_write_q && l2_set_q == l0_set) begin
      l0_pend_hit = 1'b1;
      l0_pend_word = l2_word_q;
    end
  end

  assign dw_write = dw_valid_q[0] && !snoop_read && !clear_active_q;
  assign l2_write_now = l2_write_q && !dw_valid_q[0] && !snoop_read && !clear_active_q;
  assign l2_defer = l2_write_q && !l2_write_now;

  logic gclk_deferred;

  clock_gate u_cg_deferred (
    .clk         (clk),
    .enable      (dw_write | l2_defer | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_deferred)
  );

  always_ff @(posedge gclk_deferred) begin
    if (rst) begin
      dw_valid_q[0] <= 1'b0;
      dw_valid_q[1] <= 1'b0;
    end else begin
      if (dw_write) begin
        dw_valid_q[0] <= dw_valid_q[1];
        dw_set_q[0] <= dw_set_q[1];
        dw_word_q[0] <= dw_word_q[1];
        dw_valid_q[1] <= 1'b0;
      end
      if (l2_defer) begin
        if (dw_write ? !dw_valid_q[1] : !dw_valid_q[0]) begin
          dw_valid_q[0] <= 1'b1;
          dw_set_q[0] <= l2_set_q;
          dw_word_q[0] <= l2_word_q;
        end else begin
          dw_valid_q[1] <= 1'b1;
          dw_set_q[1] <= l2_set_q;
          dw_word_q[1] <= l2_word_q;
        end
      end
    end
  end

  // TAG RAM
  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = l0_set;
    ram_wdata = '0;
    if (clear_active_q) begin
      ram_ce = !mbist_busy;
      ram_we = 1'b1;
      ram_addr = clear_set_q;
    end else if (snoop_read) begin
      ram_ce = 1'b1;
    end else if (dw_write) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_addr = dw_set_q[0];
      ram_wdata[USED_W-1:0] = dw_word_q[0];
    end else if (l2_write_now) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_addr = l2_set_q;
      ram_wdata[USED_W-1:0] = l2_word_q;
    end else if (l0_fire && l0_kind != OP_NULL && !take_snoop) begin
      ram_ce = 1'b1;
    end
  end

  sram_64x256 u_tag_ram (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (ram_ce),
    .we          (ram_we),
    .addr        (ram_addr),
    .wdata       (ram_wdata),
    .rdata       (ram_rdata),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_err    (bist_err)
  );

  // TAG LOOP
  // RAM data, or the set as the op ahead left it, then the four-way compare,
  // the victim choice and the next state, all within the cycle.
  // A release in this cycle must reach the set's pending copy as well, or the
  // way stays blocked while ops to the set follow each other.
  logic [WAYS-1:0] l1_release;

  always_comb begin
    l1_release = '0;
    if (release_valid && release_slot[SLOT_W-1:WAY_W] == l1_addr_q[SET_W-1:0]) begin
      l1_release[release_slot[WAY_W-1:0]] = 1'b1;
    end
  end

  assign word = l1_bypass_q ? l2_word_q : (l1_pend_hit_q ? l1_pend_word_q : ram_rdata[USED_W-1:0]);
  assign pend = (l1_bypass_q ? l2_pend_q : l1_pend_q) & ~l1_release;
  assign plru = l1_bypass_q ? l2_plru_q : l1_plru_q;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_state[w] = word[w*WAY_BITS +: 3];
      way_tag[w] = word[w*WAY_BITS+3 +: TAG_W];
      way_valid[w] = way_state[w] != ST_I;
      way_hit[w] = way_valid[w] && way_tag[w] == l1_addr_q[LINE_W-1:SET_W];
    end
  end

  always_comb begin
    hit = |way_hit;
    hit_way = '0;
    hit_state = ST_I;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit_way = WAY_W'(w);
        hit_state = way_state[w];
      end
    end
  end

  // VICTIM CHOICE
  // A replay that keeps its line's way takes exactly that way. Another line's
  // request can leave an invalid way pending as well, so the way cannot be
  // found from the pending and state bits alone.
  assign candidate = ~pend;
  assign empty = candidate & ~way_valid;
  assign plru_way = plru[0] ? (plru[2] ? 2'd3 : 2'd2) : (plru[1] ? 2'd1 : 2'd0);

  always_comb begin
    victim_found = l1_held_q || |candidate;
    victim_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (candidate[w]) begin
        victim_way = WAY_W'(w);
      end
    end
    if (candidate[plru_way]) begin
      victim_way = plru_way;
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (empty[w]) begin
        victim_way = WAY_W'(w);
      end
    end
    if (l1_held_q) begin
      victim_way = l1_held_way_q;
    end
  end

  // DRAIN CHOICE
  assign drain_ways = way_valid & ~pend;
  assign drain_found = |drain_ways;

  always_comb begin
    drain_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (drain_ways[w]) begin
        drain_way = WAY_W'(w);
      end
    end
  end

  // BLOCKING
  // The op directly ahead may have chosen this line as its victim and has not
  // yet written the tracker.
  assign vic_bypass_now = l2_valid_q && l2_vic_valid_q && {l2_vic_tag_q, l2_set_q} == l1_addr_q;

  always_comb begin
    blocked = 1'b0;
    blocked_entry = blk_entry;
    blocked_victim_side = blk_victim_side;
    if (blk_valid) begin
      blocked = 1'b1;
    end else if (vic_bypass_now) begin
      blocked = 1'b1;
      blocked_entry = l2_entry_q;
      blocked_victim_side = 1'b1;
    end else if (l1_vic_bypass_q) begin
      blocked = 1'b1;
      blocked_entry = l1_vic_bypass_entry_q;
      blocked_victim_side = 1'b1;
    end
  end

  // SNOOP CLASS FROM THE RAM
  always_comb begin
    case (hit_state)
      ST_M: ram_class = CL_M;
      ST_O: ram_class = CL_O;
      ST_E: ram_class = CL_E;
      ST_S: ram_class = CL_S;
      default: ram_class = CL_I;
    endcase
    if (!hit) begin
      ram_class = CL_I;
    end
  end

  assign ent_outcome = snoop_outcome(snp_ent_class, l1_opcode_q);
  assign ram_outcome = snoop_outcome(ram_class, l1_opcode_q);

  always_comb begin
    case (ram_outcome[5:3])
      CL_M: ram_next_state = ST_M;
      CL_O: ram_next_state = ST_O;
      CL_E: ram_next_state = ST_E;
      CL_S: ram_next_state = ST_S;
      default: ram_next_state = ST_I;
    endcase
  end

  // L1 RESULT
  // Way fields of the next word are written at constant offsets. A variable
  // offset becomes a select with a negative base in the netlist that Yosys
  // writes, and Verilator reads such a select as zero, so every way but way 0
  // was lost in the netlist bench.
  always_comb begin
    n_write = 1'b0;
    n_word = word;
    n_pend = pend;
    n_touch = 1'b0;
    n_outcome = OUT_BLOCKED;
    n_prior = CL_I;
    n_way = hit_way;
    n_vic_valid = 1'b0;
    n_vic_dirty = 1'b0;
    n_vic_tag = way_tag[victim_way];
    n_snp_update = 1'b0;
    n_snp_class = ent_outcome[5:3];
    n_rsp_valid = 1'b0;
    n_rsp = RSP_I;
    n_data = 1'b0;
    n_partial = 1'b0;
    n_snp_victim = 1'b0;

    case (l1_kind_q)
      OP_NEW, OP_REPLAY: begin
        // A request for a line still leaving as a victim takes a new way at
        // once and holds its request until the write-back completes, so it
        // never looks for a way after younger requests of its ID have taken
        // them.
        if (blocked && !blocked_victim_side) begin
          n_outcome = OUT_BLOCKED;
        end else if (hit && !blocked) begin
          n_touch = 1'b1;
          n_pend[hit_way] = 1'b1;
          for (int w = 0; w < WAYS; w++) begin
            if (hit_way == WAY_W'(w)) begin
              n_word[w*WAY_BITS +: 3] = ST_M;
            end
          end
          n_write = hit_state != ST_M;
          if (hit_state == ST_M || hit_state == ST_E) begin
            n_outcome = OUT_OWN;
          end else begin
            n_outcome = OUT_NEED;
            n_prior = hit_state == ST_O ? CL_O : CL_S;
          end
        end else if (victim_found) begin
          n_outcome = OUT_MISS;
          n_touch = 1'b1;
          n_way = victim_way;
          n_pend[victim_way] = 1'b1;
          for (int w = 0; w < WAYS; w++) begin
            if (victim_way == WAY_W'(w)) begin
              n_word[w*WAY_BITS +: WAY_BITS] = {l1_addr_q[LINE_W-1:SET_W], ST_M};
            end
          end
          n_write = 1'b1;
          n_vic_valid = way_valid[victim_way];
          n_vic_dirty = way_state[victim_way] == ST_M || way_state[victim_way] == ST_O;
        end else begin
          n_outcome = OUT_SET_FULL;
        end
      end

      OP_DRAIN: begin
        n_way = drain_way;
        n_vic_tag = way_tag[drain_way];
        if (drain_found) begin
          for (int w = 0; w < WAYS; w++) begin
            if (drain_way == WAY_W'(w)) begin
              n_word[w*WAY_BITS +: 3] = ST_I;
            end
          end
          n_write = 1'b1;
          n_vic_valid = 1'b1;
          n_vic_dirty = way_state[drain_way] == ST_M || way_state[drain_way] == ST_O;
        end
      end

      OP_SNOOP: begin
        n_rsp_valid = 1'b1;
        if (l1_mbist_q) begin
          n_rsp = RSP_I;
        end else if (snp_vic_valid || vic_bypass_now || l1_vic_bypass_q) begin
          n_snp_victim = snp_vic_valid ? snp_vic_dirty : (vic_bypass_now ? l2_vic_dirty_q : l1_vic_bypass_dirty_q);
          n_way = snp_vic_valid ? snp_vic_way : (vic_bypass_now ? l2_way_q : l1_vic_bypass_way_q);
          n_rsp = RSP_I;
        end else if (snp_ent_valid) begin
          n_snp_update = 1'b1;
          n_rsp = ent_outcome[2:0];
          n_data = ent_outcome[6];
          n_partial = snp_ent_class == CL_P;
          n_way = snp_ent_way;
        end else begin
          n_rsp = ram_outcome[2:0];
          n_data = ram_outcome[6];
          for (int w = 0; w < WAYS; w++) begin
            if (hit && hit_way == WAY_W'(w)) begin
              n_word[w*WAY_BITS +: 3] = ram_next_state;
            end
          end
          n_write = hit && ram_next_state != hit_state;
        end
      end

      default: begin
      end
    endcase
  end

  logic [TXN_W-1:0] snp_vic_entry_sel;

  always_comb begin
    snp_vic_entry_sel = snp_vic_entry;
    if (!snp_vic_valid && vic_bypass_now) begin
      snp_vic_entry_sel = l2_entry_q;
    end else if (!snp_vic_valid && l1_vic_bypass_q) begin
      snp_vic_entry_sel = l1_vic_bypass_entry_q;
    end
  end

  // L2 REGISTERS
  logic gclk_l2;

  clock_gate u_cg_l2 (
    .clk         (clk),
    .enable      (l1_valid_q | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_l2)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_valid_q <= 1'b0;
      l2_write_q <= 1'b0;
      l2_rsp_valid_q <= 1'b0;
    end else begin
      l2_valid_q <= l1_valid_q;
      l2_write_q <= l1_valid_q && n_write;
      l2_rsp_valid_q <= l1_valid_q && n_rsp_valid;
    end
  end

  always_ff @(posedge gclk_l2) begin
    l2_kind_q <= l1_kind_q;
    l2_set_q <= l1_addr_q[SET_W-1:0];
    l2_entry_q <= l1_entry_q;
    l2_word_q <= n_word;
    l2_pend_q <= n_pend;
    l2_plru_q <= n_plru;
    l2_outcome_q <= n_outcome;
    l2_prior_q <= n_prior;
    l2_way_q <= n_way;
    l2_vic_valid_q <= n_vic_valid;
    l2_vic_dirty_q <= n_vic_dirty;
    l2_vic_tag_q <= n_vic_tag;
    l2_blk_entry_q <= blocked_entry;
    l2_blk_victim_side_q <= blocked_victim_side;
    l2_gate_q <= blocked && blocked_victim_side;
    l2_snp_update_q <= n_snp_update;
    l2_snp_entry_q <= snp_ent_entry;
    l2_snp_class_q <= n_snp_class;
    l2_rsp_q <= n_rsp;
    l2_snoop_id_q <= l1_snoop_id_q;
    l2_data_q <= n_data;
    l2_partial_q <= n_partial;
    l2_snp_victim_q <= n_snp_victim && l1_kind_q == OP_SNOOP && !l1_mbist_q;
    l2_snp_vic_entry_q <= snp_vic_entry_sel;
  end

  // PLRU TOUCH
  always_comb begin
    n_plru = plru;
    if (n_touch) begin
      if (n_way[1] == 1'b0) begin
        n_plru[0] = 1'b1;
        n_plru[1] = n_way[0] == 1'b0;
      end else begin
        n_plru[0] = 1'b0;
        n_plru[2] = n_way[0] == 1'b0;
      end
    end
  end

  // SET STATE WRITE AT L2
  logic set_state_enable;
  logic gclk_sets;

  assign set_state_enable = l2_valid_q || release_valid;

  clock_gate u_cg_sets (
    .clk         (clk),
    .enable      (set_state_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_sets)
  );

  always_ff @(posedge gclk_sets) begin
    for (int s = 0; s < 64; s++) begin
      if (rst) begin
        pend_q[s] <= '0;
        plru_q[s] <= '0;
      end else begin
        if (l2_valid_q && l2_set_q == SET_W'(s)) begin
          pend_q[s] <= l2_pend_q;
          plru_q[s] <= l2_plru_q;
        end
        if (release_valid && release_slot[SLOT_W-1:WAY_W] == SET_W'(s)) begin
          pend_q[s][release_slot[WAY_W-1:0]] <= 1'b0;
        end
      end
    end
  end

  // L2 OUTPUTS
  assign l2_valid = l2_valid_q;
  assign l2_kind = l2_kind_q;
  assign l2_entry = l2_entry_q;
  assign l2_outcome = l2_outcome_q;
  assign l2_prior = l2_prior_q;
  assign l2_way = l2_way_q;
  assign l2_vic_valid = l2_vic_valid_q;
  assign l2_vic_dirty = l2_vic_dirty_q;
  assign l2_vic_tag = l2_vic_tag_q;
  assign l2_blk_entry = l2_blk_entry_q;
  assign l2_blk_victim_side = l2_blk_victim_side_q;
  assign l2_gate = l2_gate_q;
  assign l2_snp_update = l2_valid_q && l2_snp_update_q;
  assign l2_snp_entry = l2_snp_entry_q;
  assign l2_snp_class = l2_snp_class_q;

  // SNOOP ON A DIRTY VICTIM
  // Data still in the write-back buffer goes out again for the snoop. Data not
  // yet read is read from the slot, and data already sent leaves the home to
  // wait for the write-back.
  assign attach_valid = l2_rsp_valid_q && l2_snp_victim_q;
  assign attach_txn = l2_snp_vic_entry_q;
  assign attach_id = l2_snoop_id_q;
  assign vic_held = attach_ok || !vic_read_done[l2_snp_vic_entry_q[IDX_W-1:0]];

  // READ JOBS
  always_comb begin
    job_push = 1'b0;
    job_kind = JOB_VICTIM;
    job_slot = {l2_set_q, l2_way_q};
    job_txn = l2_entry_q;
    job_snoop_id = l2_snoop_id_q;
    job_partial = l2_partial_q;
    if (l2_valid_q && (l2_kind_q == OP_NEW || l2_kind_q == OP_REPLAY)) begin
      job_push = l2_outcome_q == OUT_MISS && l2_vic_valid_q && l2_vic_dirty_q;
    end else if (l2_valid_q && l2_kind_q == OP_DRAIN) begin
      job_push = l2_vic_valid_q && l2_vic_dirty_q;
    end else if (l2_rsp_valid_q && l2_snp_victim_q) begin
      job_kind = JOB_SNOOP;
      job_txn = l2_snp_vic_entry_q;
      job_push = !attach_ok && !vic_read_done[l2_snp_vic_entry_q[IDX_W-1:0]];
    end else if (l2_rsp_valid_q) begin
      job_kind = JOB_SNOOP;
      job_push = l2_data_q;
    end
  end

  // SNOOP RESPONSE
  // Responses with data are numbered in order, so their beats can wait until
  // the response itself has left.
  logic [2:0] data_seq_q;

  assign rsp_push = l2_rsp_valid_q;
  assign rsp_id = l2_snoop_id_q;
  assign rsp_data = rsp_opcode == RSP_DATA_O || rsp_opcode == RSP_DATA_S || rsp_opcode == RSP_DATA_I
                    || rsp_opcode == RSP_PARTIAL_I;
  assign job_seq = data_seq_q;
  assign attach_seq = data_seq_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_seq_q <= '0;
    end else if (rsp_push && rsp_data) begin
      data_seq_q <= data_seq_q + 1'b1;
    end
  end

  always_comb begin
    rsp_opcode = l2_rsp_q;
    if (l2_snp_victim_q) begin
      rsp_opcode = vic_held ? RSP_DATA_I : RSP_WB_PENDING;
    end
  end

  assign busy = clear_active_q || l1_valid_q || dw_valid_q[0] || l2_valid_q || walk_active_q || snoop_inflight_q
                || (ctrl_drain && !walk_done_q);

endmodule
