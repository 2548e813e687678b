  // DIRECTED CASES OF THE CHANGES AFTER THE FREEZE

  // W beats held back by a case
  Burst   w_pause_burst = null;
  int     w_pause_beat = 0;
  int     w_pause_cycles = 0;
  longint w_pause_end = 0;
  string  review_case = "all";

  // The paused beat waits until its burst's AW and the beats before it have
  // been taken, and then for w_pause_cycles more.
  function automatic bit w_paused();
    Burst b;

    if (w_pause_burst == null || w_pending.size() == 0) begin
      return 1'b0;
    end
    b = w_pending[0];
    if (b != w_pause_burst || b.w_taken != w_pause_beat) begin
      return 1'b0;
    end
    if (!b.aw_taken) begin
      return 1'b1;
    end
    if (w_pause_end == 0) begin
      w_pause_end = cycle + w_pause_cycles;
    end
    if (cycle < w_pause_end) begin
      return 1'b1;
    end
    w_pause_burst = null;
    return 1'b0;
  endfunction

  // An ownership request belongs to a write whose burst has no B yet. W beats
  // are taken in AW order, so some such write to the line must have all its
  // beats in.
  function automatic void check_beats_before_request(line_t line, int op);
    Burst b;

    for (int id = 0; id < 256; id++) begin
      for (int k = 0; k < b_pending[id].size(); k++) begin
        b = b_pending[id].at(k);
        foreach (b.pieces[i]) begin
          if (b.pieces[i].line == line && b.pieces[i].w_cycle != 0) begin
            return;
          end
        end
      end
    end
    fail($sformatf("%s for line %h before the W beats of any write to it were taken", req_name(op), line));
  endfunction

  function automatic int ownership_requests(line_t line);
    LineRec r;

    r = get_line(line);
    return r.req_count[1] + r.req_count[2] + r.req_count[3];
  endfunction

  // LINE REQUESTS AND THEIR BEATS
  // The master holds W back after AW, between the two beats of a line, and
  // between the lines of a burst. No line may ask for ownership before its
  // beats are in, and a line whose beats are in must not wait for the next.
  task automatic pause_burst(input Burst b, input int beat, input int cycles);
    w_pause_burst = b;
    w_pause_beat = beat;
    w_pause_cycles = cycles;
    w_pause_end = 0;
  endtask

  task automatic request_waits_for_beats();
    line_t line;
    Burst  b;
    int    waited;

    for (int round = 0; round < 3; round++) begin
      line = line_at(36 + round, 260);
      b = make_burst(4, {line, 6'd0}, round == 2 ? 4 : 2);
      if (round != 1) begin
        b.wstrb[0][round + 3] = 1'b0;
      end
      pause_burst(b, round == 2 ? 3 : round, 200);
      post_burst(b);
      waited = 0;
      while (w_pause_end == 0 && waited < 400) begin
        wait_cycles(1);
        waited++;
      end
      wait_cycles(150);
      if (round == 2) begin
        if (ownership_requests(line) == 0) begin
          fail($sformatf("line %h, whose beats were in, did not ask for ownership while the next line's beat was held",
                         line));
        end
        line = line + 1;
      end
      if (ownership_requests(line) != 0) begin
        fail($sformatf("line %h asked for ownership before its W beats (round %0d)", line, round));
      end
      wait_quiet();
    end
  endtask

  // A FILL THAT CARRIES THE WRITE, THEN A SNOOP
  // Five B responses wait with axi_bready low, so the next line of ID 5, a
  // hit in M, is picked, merges and cannot commit. The fill of the partial
  // write to line that follows on ID 5 then carries its write. A snoop after
  // the COMP_ACK must be answered from the tag word with that write in its
  // data, and a third write to the line, blocked behind the entry, must ask
  // for ownership again.
  // With older_by_fill the older line is a partial miss instead, which merges
  // through its own fill after the next entry was allocated. That counts as a
  // pick only from its commit, so the next fill must not carry its write, and
  // the snoop takes the line from the owned entry, which asks again at once.
  task automatic carried_fill_snooped(input int op, input bit third_late, input int round,
                                      input bit older_by_fill = 1'b0);
    line_t    older;
    line_t    line;
    line_t    filler[5];
    Burst     b;
    LineWrite carried;
    int       saved_bready;
    int       asked;

    older = line_at(40, 270 + round);
    line = line_at(44, 270 + round);
    void'(write_line(5, older));
    for (int j = 0; j < 5; j++) begin
      filler[j] = line_at(48 + j, 270 + round);
      void'(write_line(j, filler[j]));
    end
    wait_quiet();

    saved_bready = bready_percent;
    bready_percent = 0;
    for (int j = 0; j < 5; j++) begin
      void'(write_line(j, filler[j], 1));
    end
    wait_cycles(150);
    if (older_by_fill) begin
      older = line_at(41, 270 + round);
    end
    void'(write_line(5, older, 2));
    b = write_line(5, line, 3);
    carried = b.pieces[0];
    if (!third_late) begin
      void'(write_line(6, line, 1));
    end
    wait_comp_ack(line);
    wait_cycles(20);
    snoop_now(line, op);
    wait_snoops();
    if (older_by_fill) begin
      if (carried.visible) begin
        fail($sformatf("fill of line %h carried its write before the older write of its ID had committed", line));
      end
      wait_cycles(20);
      if (ownership_requests(line) < 2) begin
        fail($sformatf("owned line %h taken by a snoop before its merge did not ask for ownership again", line));
      end
    end else begin
      if (!carried.visible) begin
        fail($sformatf("%s of line %h answered without the write its fill carried",
                       op == SNP_FWD ? "SNP_FWD" : "SNP_INV", line));
      end
      if (op == SNP_FWD && get_line(line).dir != DIR_O) begin
        fail($sformatf("SNP_FWD of line %h left it %s, expected O", line, dir_name(get_line(line).dir)));
      end
    end
    if (third_late) begin
      void'(write_line(6, line, 1));
    end
    asked = ownership_requests(line);
    wait_cycles(100);
    if (carried.acked) begin
      fail($sformatf("write to line %h acknowledged while the B queue was full", line));
    end
    bready_percent = saved_bready;
    wait_quiet();
    if (!older_by_fill && ownership_requests(line) == asked) begin
      fail($sformatf("write to line %h blocked behind a snooped entry did not ask for ownership again", line));
    end
  endtask

  // MBIST AFTER AN IDLE DRAIN, AND SNOOPS IN THE TAG CLEAR
  // The agent drains and stands idle, so the root clock gate closes, before
  // MBIST starts from APB. Snoops are sent through the 64-cycle tag clear that
  // follows the run and must be answered RSP_I within the bound. Traffic then
  // resumes, and every line asks for ownership again.
  task automatic snoops_through_clear();
    longint done_cycle;
    longint last;
    int     in_clear;

    while (mbist_done === 1'b1) begin
      @(negedge clk);
    end
    while (mbist_done !== 1'b1) begin
      @(negedge clk);
    end
    done_cycle = cycle;
    for (int k = 0; k < 24; k++) begin
      plan_snoop(line_at(24 + k % 8, 290 + k / 8), k % 3 == 2 ? SNP_INV : SNP_FWD, done_cycle + 3 * k);
    end
    last = snoops_sent;
    in_clear = 0;
    while (cycle < done_cycle + 90) begin
      @(negedge clk);
      if (cycle >= done_cycle + 2 && cycle <= done_cycle + 66) begin
        in_clear += int'(snoops_sent - last);
      end
      last = snoops_sent;
    end
    $display("snoops sent in the tag clear after MBIST: %0d", in_clear);
    if (in_clear < 16) begin
      fail($sformatf("%0d snoops sent in the tag clear after MBIST, expected at least 16", in_clear));
    end
  endtask

  task automatic mbist_after_idle_drain();
    line_t written[8];
    int    asked[8];

    for (int k = 0; k < 8; k++) begin
      written[k] = line_at(24 + k, 290);
      void'(write_line(k, written[k], k % 2));
    end
    wait_quiet();
    drain_agent();
    check_memory();
    wait_cycles(400);
    snoop_now(written[0], SNP_FWD);
    wait_snoops();
    wait_cycles(400);
    fork
      mbist_by_register();
      snoops_through_clear();
    join
    undrain();
    for (int k = 0; k < 8; k++) begin
      asked[k] = ownership_requests(written[k]);
      void'(write_line(k, written[k], 2));
    end
    wait_quiet();
    for (int k = 0; k < 8; k++) begin
      if (ownership_requests(written[k]) == asked[k]) begin
        fail($sformatf("line %h did not ask for ownership again after MBIST", written[k]));
      end
    end
    check_counters_exact();
  endtask

  // DISPATCH
  // The snoops, mbist and resets runs end with their own cases, and the review
  // run takes them all. +review_case picks one case for the bad runs. Each
  // case has a single call, because the simulator copies a task into every
  // caller.
  // The resets run repeats the MBIST case with its stuck bit in macro 5. The
  // MBIST compare stages sit behind the root gate with their macros, so a root
  // that stays closed through MBIST passes a run without a fault and shows
  // only as a fault that goes unreported.
  int carried_rounds = 6;
  int carried_op[6] = '{SNP_INV, SNP_FWD, SNP_INV, SNP_FWD, SNP_INV, SNP_FWD};
  bit carried_late[6] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
  bit carried_by_fill[6] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};

  function automatic bit review_pick(string name, string run);
    return (test_name == run || test_name == "review") && (review_case == "all" || review_case == name);
  endfunction

  task automatic review_cases();
    void'($value$plusargs("review_case=%s", review_case));
    if (review_pick("beats", "snoops")) begin
      request_waits_for_beats();
    end
    if (review_pick("carried", "snoops")) begin
      for (int round = 0; round < carried_rounds; round++) begin
        carried_fill_snooped(carried_op[round], carried_late[round], round, carried_by_fill[round]);
      end
      drain_agent();
      check_memory();
      undrain();
    end
    if (review_pick("mbist", "mbist") || review_pick("clear", "mbist") || review_pick("mbist", "resets")) begin
      mbist_after_idle_drain();
    end
  endtask
