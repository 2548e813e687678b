  // RUN SEQUENCES

  int mbist_fault_macro = -1;

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_link(input int timeout = 3000);
    int waited;

    waited = 0;
    while (!(link_active && link_state == 2)) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("link not up %0d cycles after reset", timeout));
        $finish;
      end
    end
    wait_cycles(24);
    if (itom_off_arg && !itom_off_on) begin
      set_itom_off(1'b1);
    end
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    wait_cycles(12);
    apb_rst_n = 1'b1;
    wait_cycles(3);
    #0.137;
    rst_n = 1'b1;
    wait_link();
  endtask

  task automatic wait_axi_idle(input int timeout = 30000);
    int waited;

    waited = 0;
    while (bursts_outstanding() > 0 || w_pending.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("AXI not idle after %0d cycles (%s)", timeout, outstanding_summary()));
        $finish;
      end
    end
  endtask

  task automatic wait_quiet(input int timeout = 30000);
    int waited;

    wait_axi_idle(timeout);
    waited = 0;
    while (!home_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("home not idle after %0d cycles (%s)", timeout, outstanding_summary()));
        $finish;
      end
    end
  endtask

  // Wait until a line has seen count requests of one opcode
  task automatic wait_request(input line_t line, input int op, input int count, input int timeout = 3000);
    int waited;

    waited = 0;
    while (get_line(line).req_count[op] < count) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("no %s for line %h after %0d cycles", req_name(op), line, timeout));
        return;
      end
    end
  endtask

  // Wait until a line's grant number count has been acknowledged
  task automatic wait_comp_ack(input line_t line, input int count = 1, input int timeout = 3000);
    int waited;

    waited = 0;
    while (get_line(line).grants < count || get_line(line).ack_wait) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("line %h not granted and acknowledged after %0d cycles", line, timeout));
        return;
      end
    end
  endtask

  task automatic wait_snoops(input int timeout = 3000);
    int waited;

    waited = 0;
    while (snoops.size() > 0 || snoop_plans.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("snoops not answered after %0d cycles", timeout));
        return;
      end
    end
  endtask

  // Drain the agent, then check that nothing is left in it
  task automatic drain_agent(input int timeout = 40000);
    bit [31:0] status;
    longint    start;

    set_ctrl(1'b1);
    start = cycle;
    status = '0;
    while (!status[1]) begin
      read_status(status);
      if (cycle - start > timeout) begin
        fail($sformatf("STATUS.DRAINED not set %0d cycles after DRAIN (%s)", timeout, outstanding_summary()));
        $finish;
      end
    end
    plru_drained();
    if (accepted_outstanding() != 0 || accepted_beats_left()) begin
      fail($sformatf("DRAINED with accepted AXI bursts outstanding (%s)", outstanding_summary()));
    end
    if (own_by_txn.size() != 0 || wb_by_txn.size() != 0 || acks_waiting != 0 || fills.size() != 0) begin
      fail($sformatf("DRAINED with fabric work outstanding (%s)", outstanding_summary()));
    end
    foreach (lines[l]) begin
      if (lines[l].dir != DIR_I) begin
        fail($sformatf("DRAINED while the home lists line %h as %s", l, dir_name(lines[l].dir)));
        break;
      end
    end
    foreach (in_avail[ch]) begin
      if (in_avail[ch] != in_max[ch] && !(ch == CH_SNP && snoops.size() > 0)) begin
        fail($sformatf("DRAINED with %0d of %0d inbound credits of channel %0d home", in_avail[ch], in_max[ch], ch));
      end
    end
  endtask

  task automatic undrain();
    set_ctrl(1'b0);
  endtask

  // MBIST from the register, which needs the agent drained
  task automatic mbist_by_register();
    bit [31:0] status;
    longint    start;
    bit        want_fail;

    want_fail = mbist_fault_macro >= 0;
    mbist_expected = 1'b1;
    mbist_done_allowed = 1'b1;
    mbist_fail_allowed = want_fail;
    link_drop_allowed = 1'b1;
    set_ctrl(1'b1, 1'b1);
    expect_read(REG_CTRL, ctrl_word(1'b1), 32'h7, 1'b0, "CTRL after MBIST_START");
    start = cycle;
    status = '0;
    read_status(status);
    if (!status[2] && !status[3]) begin
      fail("STATUS shows MBIST neither busy nor done after MBIST_START with the agent drained");
    end
    plan_snoop(gen_base + 46'h77, SNP_FWD, cycle);
    plan_snoop(touched.size() > 0 ? touched[0] : gen_base, SNP_INV, cycle + 40);
    while (!status[3]) begin
      if (status[2] && mbist_done === 1'b1) begin
        fail("mbist_done high while STATUS.MBIST_BUSY is set");
      end
      wait_cycles(400);
      read_status(status);
      if (cycle - start > 120000) begin
        fail("MBIST from APB not done after 120000 cycles");
        $finish;
      end
    end
    $display("MBIST from APB: %0d cycles, status %h", cycle - start, status);
    if (status[2]) begin
      fail("STATUS.MBIST_BUSY still set with MBIST_DONE");
    end
    if (status[4] != want_fail) begin
      fail($sformatf("STATUS.MBIST_FAIL %0d, expected %0d", status[4], want_fail));
    end
    if (want_fail && int'(status[11:8]) != mbist_fault_macro) begin
      fail($sformatf("STATUS.MBIST_MACRO %0d, expected %0d", status[11:8], mbist_fault_macro));
    end
    if (mbist_done !== 1'b1 || mbist_fail !== want_fail) begin
      fail($sformatf("pins after MBIST from APB: done %b fail %b", mbist_done, mbist_fail));
    end
    wait_snoops();
    mbist_expected = 1'b0;
    wait_link();
    link_drop_allowed = 1'b0;
  endtask

  // MBIST from the pins, in test mode
  task automatic mbist_by_pins();
    longint start;
    bit     want_fail;

    want_fail = mbist_fault_macro >= 0;
    mbist_done_allowed = 1'b1;
    mbist_fail_allowed = want_fail;
    link_drop_allowed = 1'b1;
    mbist_expected = 1'b1;
    test_mode = 1'b1;
    wait_cycles(20);
    #0.31;
    mbist_start = 1'b1;
    wait_cycles(30);
    if (mbist_done !== 1'b0) begin
      fail("mbist_done high after a new MBIST start from the pins");
    end
    start = cycle;
    while (mbist_done !== 1'b1) begin
      wait_cycles(100);
      if (cycle - start > 120000) begin
        fail("MBIST from the pins not done after 120000 cycles");
        $finish;
      end
    end
    mbist_start = 1'b0;
    $display("MBIST from the pins: about %0d cycles", cycle - start);
    wait_cycles(10);
    if (mbist_fail !== want_fail) begin
      fail($sformatf("mbist_fail %b after MBIST from the pins, expected %0d", mbist_fail, want_fail));
    end
    if (mbist_done !== 1'b1) begin
      fail("mbist_done did not stay high after the run");
    end
    test_mode = 1'b0;
    mbist_expected = 1'b0;
  endtask

  // Main reset alone, asserted between clock edges
  task automatic pulse_main_reset(input int cycles);
    #0.29;
    rst_n = 1'b0;
    wait_cycles(cycles);
    #0.41;
    rst_n = 1'b1;
  endtask

  // The full-load runs must merge a line every three cycles, and the quarter
  // run must keep up with its offered load, within a tenth
  task automatic report_window(input string figure, input longint limit);
    longint lines_in_window;
    longint per_thousand;

    if (window_to_cycle == 0 || window_from_cycle == 0) begin
      fail($sformatf("throughput window not reached (%0d lines merged)", lines_merged));
      return;
    end
    lines_in_window = window_to_lines - window_from_lines;
    per_thousand = ((window_to_cycle - window_from_cycle) * 1000 + lines_in_window / 2) / lines_in_window;
    // With ITOM_OFF set every full line takes a fill through the write
    // pipeline, and the throughput bound is given for the bit clear only.
    if (itom_off_arg) begin
      $display("FIGURE %s_itom_off %0d", figure, per_thousand);
      return;
    end
    $display("FIGURE %s %0d", figure, per_thousand);
    $display("FIGURE window_start_ns %0d", longint'(window_from_ns));
    $display("FIGURE window_end_ns %0d", longint'(window_to_ns));
    if (per_thousand > limit) begin
      fail($sformatf("%s is %0d, above %0d", figure, per_thousand, limit));
    end
  endtask

  task automatic finish_run();
    wait_axi_idle();
    wait_snoops();
    snoop_every_lines = 0;
    random_snoop_percent = 0;
    gen_mode = 0;
    drain_agent();
    check_memory();
    check_counters_exact();
    trace_memory();
    trace("END");
    $display("snoops %0d, latency max %0d with up to %0d cycles excused; without contention %0d, max %0d",
             snoops_sent, snoop_latency_max, excused_max, quiet_snoops, quiet_latency_max);
    $display("snoop credits %0d cycles at most after the snoop ended; up to %0d credited while their beats waited",
             snoop_credit_lag_max, credited_waiting_max);
    $display("snoop credits %0d while another answered snoop's read had to wait", credits_past_owed);
    $display("bursts %0d; write-backs %0d; lines merged %0d", bursts_done, exp_writebacks, lines_merged);
    $display("full lines asked by RDOWN %0d and ITOM %0d times; ITOM_OFF %0d at the end, changed %0d times",
             full_requests[1], full_requests[2], itom_off_on, itom_off_changes);
    plru_summary();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %0d errors", test_name, errors);
    end
    $finish(0);
  endtask

  // LOADS FOR THROUGHPUT AND POWER

  task automatic run_stream(input int interval_milli, input int total, input int snoop_every, input int stride);
    gen_mode = 1;
    gen_interval_milli = interval_milli;
    gen_total = total;
    gen_count = 0;
    gen_next_milli = cycle * 1000;
    gen_stride_lines = stride;
    snoop_every_lines = snoop_every;
    window_from_lines = lines_merged + total / 6;
    window_to_lines = lines_merged + total - total / 12;
    window_from_cycle = 0;
    window_to_cycle = 0;
    while (gen_count < gen_total) begin
      wait_cycles(200);
    end
    wait_axi_idle();
  endtask

  task automatic test_workload();
    run_stream(2000, 2400, 3, 1);
    report_window("merge_cycles_per_1000_lines", 3000);
    check_counters_running();
    require_victims_checked();
  endtask

  // Quarter load offers a quarter of the line rate that the workload run
  // sustains (2,695 cycles per 1000 lines), so one line every 10.780 cycles.
  // The bound allows a tenth above the offered interval.
  task automatic test_quarter();
    int interval_milli;

    interval_milli = 10780;
    void'($value$plusargs("quarter_interval_milli=%d", interval_milli));
    run_stream(interval_milli, 800, 3, 1);
    report_window("quarter_cycles_per_1000_lines", interval_milli * 11 / 10);
    require_victims_checked();
  endtask

  task automatic test_idle();
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    wait_cycles(6000);
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    expect_read(REG_ID, EXPECTED_ID, '1, 1'b0, "ID");
    check_counters_exact();
  endtask

  task automatic test_stride();
    // fill every way with dirty lines, then a 4 KB stride that evicts one on every miss
    run_stream(2000, 1600, 0, 64);
    report_window("stride_cycles_per_1000_lines", 3000);
    require_victims_checked();
  endtask

  // RANDOM MIX

  task automatic test_random();
    random_sets = '{3, 17, 40};
    random_tags = 7;
    gen_ids = 6;
    gen_mode = 2;
    gen_total = 1000;
    gen_count = 0;
    random_post_percent = 25;
    random_snoop_percent = 3;
    random_unsupported_percent = 5;
    aw_gap_percent = 20;
    w_gap_percent = 20;
    bready_percent = 70;
    home_latency = 40;
    latency_jitter = 80;
    reorder_percent = 20;
    fill_swap_percent = 30;
    credit_delay_max = 6;
    credit_stall_percent = 1;
    for (int phase = 0; phase < 4; phase++) begin
      w_lead = (phase % 2 == 0);
      wait_cycles(1500);
      check_counters_running();
      if (phase == 1) begin
        // drain with bursts still queued: they wait for the drain to end
        drain_agent();
        check_memory();
        wait_cycles(50);
        undrain();
      end
    end
    while (gen_count < gen_total) begin
      wait_cycles(200);
    end
    credit_stall_percent = 0;
  endtask

  // DIRECTED CASES

  function automatic line_t line_at(int set, int tag);
    return gen_base + line_t'(tag) * 64 + line_t'(set);
  endfunction

  function automatic Burst write_line(int id, line_t line, int hole_bytes = 0);
    Burst b;

    b = make_burst(id, {line, 6'd0}, 2);
    for (int h = 0; h < hole_bytes; h++) begin
      b.wstrb[h % 2][(h * 7) % 32] = 1'b0;
    end
    post_burst(b);
    return b;
  endfunction

  function automatic void hold(line_t line, bit on);
    LineRec r;

    r = get_line(line);
    r.held = on;
  endfunction

  // Ask for a snoop right after the line's next grant, or some cycles after its COMP_ACK
  function automatic void snoop_after(line_t line, int op, bit after_ack, int delay = 0);
    LineRec r;

    r = get_line(line);
    if (after_ack) begin
      r.snoop_after_ack = op;
      r.snoop_ack_delay = delay;
    end else begin
      r.snoop_after_grant = op;
    end
  endfunction

  task automatic snoop_now(input line_t line, input int op);
    plan_snoop(line, op, cycle);
  endtask

  // Misses, hits and snoops on all four ways of one set, with grants late
  task automatic same_set_interleave();
    line_t set_lines[8];
    int    op;

    for (int t = 0; t < 8; t++) begin
      set_lines[t] = line_at(5, 20 + t);
    end
    for (int t = 0; t < 4; t++) begin
      void'(write_line(t, set_lines[t]));
    end
    wait_quiet();

    home_latency = 150;
    latency_jitter = 150;
    reorder_percent = 30;
    for (int step = 0; step < 120; step++) begin
      op = rnd_below(10);
      if (op < 6) begin
        void'(write_line(rnd_below(4), set_lines[rnd_below(8)], chance(40) ? 1 + rnd_below(5) : 0));
      end else begin
        snoop_now(set_lines[rnd_below(8)], op < 8 ? SNP_FWD : SNP_INV);
      end
      wait_cycles(rnd_below(12));
    end
    wait_quiet();
    home_latency = 64;
    latency_jitter = 0;
    reorder_percent = 0;
  endtask

  // A write to a line just chosen as a victim
  task automatic victim_write();
    line_t victims[4];
    line_t incoming;

    for (int t = 0; t < 4; t++) begin
      victims[t] = line_at(9, 30 + t);
      void'(write_line(t, victims[t]));
    end
    wait_quiet();
    for (int round = 0; round < 3; round++) begin
      home_latency = 180;
      incoming = line_at(9, 40 + round);
      void'(write_line(5, incoming, 3));
      for (int t = 0; t < 4; t++) begin
        void'(write_line(6, victims[t], 2));
      end
      wait_quiet();
      home_latency = 64;
    end
  endtask

  // A queued hit whose set then fills with misses keeps its way
  task automatic queued_hit_keeps_way();
    line_t held_line;
    line_t ways[4];

    held_line = line_at(20, 50);
    for (int t = 0; t < 4; t++) begin
      ways[t] = line_at(13, 50 + t);
      void'(write_line(t, ways[t]));
    end
    wait_quiet();
    hold(held_line, 1'b1);
    void'(write_line(3, held_line));
    void'(write_line(3, ways[0], 4));
    for (int t = 0; t < 4; t++) begin
      void'(write_line(t == 3 ? 4 : t, line_at(13, 60 + t)));
    end
    wait_cycles(400);
    hold(held_line, 1'b0);
    wait_quiet();
  endtask

  // A full set takes four misses in flight at once, each on its own way
  task automatic four_misses_in_one_set();
    line_t incoming[4];
    int    asked;

    for (int t = 0; t < 4; t++) begin
      void'(write_line(t, line_at(7, 210 + t)));
    end
    wait_quiet();
    for (int t = 0; t < 4; t++) begin
      incoming[t] = line_at(7, 220 + t);
      hold(incoming[t], 1'b1);
      void'(write_line(t, incoming[t], t % 2));
      wait_cycles(12);
    end
    wait_cycles(200);
    asked = 0;
    for (int t = 0; t < 4; t++) begin
      LineRec r;

      r = get_line(incoming[t]);
      if (r.req_count[1] + r.req_count[2] > 0) begin
        asked++;
      end
      hold(incoming[t], 1'b0);
    end
    if (asked != 4) begin
      fail($sformatf("%0d of four misses to a full set asked for ownership while the grants were held", asked));
    end
    wait_quiet();
  endtask

  // Victims of one set in the order of the replacement rule: misses one at
  // a time, a hit, a pending PLRU way and an invalidated way
  task automatic replacement_order();
    line_t ways[4];
    line_t held_line;
    int    exact_before;
    int    empty_before;

    exact_before = victims_exact;
    empty_before = empty_takes;
    for (int t = 0; t < 4; t++) begin
      void'(write_line(t, line_at(60, 300 + t)));
    end
    wait_quiet();
    for (int t = 0; t < 6; t++) begin
      void'(write_line(t % 4, line_at(60, 304 + t)));
      wait_quiet();
    end

    // ways now hold 308, 306, 309 and 307 with the PLRU way at way 1, and a
    // hit there moves it to way 3
    void'(write_line(1, line_at(60, 306), 2));
    wait_quiet();
    void'(write_line(2, line_at(60, 310)));
    wait_quiet();

    // way 0 waits for its upgrade while ways 1 and 2 are touched, so the
    // PLRU way is pending and the lowest free way goes
    held_line = line_at(60, 308);
    snoop_now(held_line, SNP_FWD);
    wait_snoops();
    hold(held_line, 1'b1);
    void'(write_line(3, held_line, 1));
    wait_request(held_line, 3, 1);
    void'(write_line(1, line_at(60, 306), 2));
    void'(write_line(2, line_at(60, 309), 2));
    wait_cycles(200);
    void'(write_line(0, line_at(60, 311)));
    wait_cycles(300);
    hold(held_line, 1'b0);
    wait_quiet();

    // an invalidated way goes before the PLRU way
    snoop_now(line_at(60, 309), SNP_INV);
    wait_snoops();
    void'(write_line(0, line_at(60, 312)));
    wait_quiet();

    if (victims_exact - exact_before != 8 || empty_takes - empty_before != 5) begin
      fail($sformatf("replacement order: %0d victims checked exactly and %0d empty ways taken, expected 8 and 5",
                     victims_exact - exact_before, empty_takes - empty_before));
    end
  endtask

  // A merged line that is not the last of its burst commits while the B
  // queue is full, so its way is free for the next miss. Set 58 holds four
  // dirty lines; the first line of a two-line burst hits way 0, hits on ways
  // 1 and 3 then wait for B room, and the PLRU way is way 0 again. The miss
  // that follows must write back way 0 and not way 2. The burst's first line
  // takes each tracker entry in turn, behind live hits that fill the entries
  // below it.
  task automatic commit_without_b_room();
    line_t spare[27];
    line_t queued[5];
    line_t ways[4];
    line_t incoming;
    Burst  b;
    int    waited;

    for (int j = 0; j < 27; j++) begin
      spare[j] = line_at(21 + j, 400);
      void'(write_line(j % 8, spare[j]));
    end
    for (int j = 0; j < 5; j++) begin
      queued[j] = line_at(48 + j, 400);
      void'(write_line(j, queued[j]));
    end
    wait_quiet();

    for (int k = 0; k < 28; k++) begin
      for (int t = 0; t < 4; t++) begin
        ways[t] = line_at(58, 401 + k * 5 + t);
        void'(write_line(t, ways[t]));
      end
      incoming = line_at(58, 405 + k * 5);
      wait_quiet();
      wait_cycles(20);

      bready_percent = 0;
      for (int j = 0; j < 5; j++) begin
        void'(write_line(8, queued[j], 1));
      end
      wait_cycles(150);
      for (int j = 0; j < k; j++) begin
        void'(write_line(9, spare[j], 1));
      end
      b = make_burst(10, {ways[0], 6'd0}, 4);
      post_burst(b);
      void'(write_line(11, ways[1], 1));
      void'(write_line(12, ways[3], 1));
      wait_cycles(200);
      void'(write_line(13, incoming));
      waited = 0;
      while (get_line(incoming).req_count[1] + get_line(incoming).req_count[2] == 0 && waited < 400) begin
        wait_cycles(1);
        waited++;
      end
      if (get_line(ways[0]).req_count[4] != 1 || get_line(ways[2]).req_count[4] != 0) begin
        fail($sformatf("round %0d: the miss to set 58 wrote back way 0 %0d times and way 2 %0d times, expected once and never",
                       k, get_line(ways[0]).req_count[4], get_line(ways[2]).req_count[4]));
      end
      bready_percent = 100;
      wait_quiet();

      // empty the set for the next round
      for (int t = 0; t < 4; t++) begin
        snoop_now(ways[t], SNP_INV);
        wait_snoops();
      end
      snoop_now(incoming, SNP_INV);
      wait_snoops();
      wait_quiet();
    end
  endtask

  task automatic test_same_set();
    four_misses_in_one_set();
    same_set_interleave();
    victim_write();
    queued_hit_keeps_way();
    replacement_order();
    commit_without_b_room();
  endtask

  // The oldest grant of a 16-line burst comes last
  task automatic late_oldest_grant();
    Burst  b;
    line_t first;

    first = line_at(0, 70);
    reorder_percent = 50;
    latency_jitter = 40;
    fill_swap_percent = 50;
    hold(first, 1'b1);
    b = make_burst(1, {first, 6'd0}, 32);
    post_burst(b);
    for (int k = 1; k < 16; k++) begin
      wait_comp_ack(first + line_t'(k));
    end
    // granted but not merged: a forward takes the fill's data, an invalidation the line
    snoop_now(first + 5, SNP_FWD);
    snoop_now(first + 9, SNP_INV);
    snoop_now(first + 12, SNP_INV);
    wait_snoops();
    wait_cycles(200);
    hold(first, 1'b0);
    wait_quiet();
    reorder_percent = 0;
    latency_jitter = 0;
    fill_swap_percent = 0;
  endtask

  // A snooped hit whose ID fills the tracker with younger writes
  task automatic snooped_hit_full_tracker(input int op);
    line_t hit_line;
    line_t blocker;

    hit_line = line_at(30, 80 + op);
    blocker = line_at(31, 80 + op);
    void'(write_line(2, hit_line));
    wait_quiet();
    hold(blocker, 1'b1);
    void'(write_line(2, blocker));
    void'(write_line(2, hit_line, 3));
    for (int k = 0; k < 40; k++) begin
      void'(write_line(2, line_at(32 + k % 16, 90 + op * 4 + k / 16)));
    end
    wait_cycles(150);
    snoop_now(hit_line, op);
    wait_snoops();
    wait_cycles(300);
    hold(blocker, 1'b0);
    wait_quiet();
  endtask

  // A fill whose two beats straddle the merge of the older write of its ID
  task automatic fill_split_by_merge();
    line_t older;
    line_t upper;
    Burst  b;

    for (int round = 0; round < 2; round++) begin
      older = line_at(62, 230 + round);
      upper = line_at(63, 230 + round);
      hold(older, 1'b1);
      void'(write_line(3, older, round));
      b = make_burst(3, {upper, 6'd0} + 52'd32, 1);
      post_burst(b);
      get_line(upper).fill_gap = 150;
      wait_request(upper, 1, 1);
      wait_cycles(home_latency + 20);
      hold(older, 1'b0);
      wait_quiet();
    end
  endtask

  // A hit in tracker entry 22 while entries 0 to 21 wait for held grants.
  // The hit needs no message from the home, so its B must not wait for the
  // release of the others, and nothing else keeps the root clock open for it.
  task automatic hit_beside_held_grants();
    line_t hit_line;
    line_t held[22];
    Burst  b;
    int    waited;

    hit_line = line_at(48, 330);
    void'(write_line(6, hit_line));
    wait_quiet();
    foreach (held[k]) begin
      held[k] = line_at(k, 330);
      hold(held[k], 1'b1);
      void'(write_line(7, held[k]));
    end
    waited = 0;
    foreach (held[k]) begin
      while (get_line(held[k]).req_count[1] + get_line(held[k]).req_count[2] == 0 && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
    end
    if (waited >= 3000) begin
      fail("the writes of the held lines did not all ask for ownership");
    end
    wait_cycles(300);

    b = write_line(6, hit_line);
    waited = 0;
    while (b.pieces[0].b_cycle == 0 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (b.pieces[0].b_cycle == 0) begin
      fail($sformatf("write hit on line %h has no B %0d cycles after its AW while %0d other lines wait for held grants",
                     hit_line, waited, $size(held)));
    end

    foreach (held[k]) begin
      hold(held[k], 1'b0);
    end
    wait_quiet();
  endtask

  task automatic test_late_grant();
    fill_split_by_merge();
    late_oldest_grant();
    snooped_hit_full_tracker(SNP_INV);
    snooped_hit_full_tracker(SNP_FWD);
    hit_beside_held_grants();
  endtask

  // Snoops to queued hits, crossing writes, holes in O lines, grants and upgrades
  task automatic snoop_queued_hit();
    line_t hit_line;
    line_t blocker;

    hit_line = line_at(44, 100);
    blocker = line_at(45, 100);
    void'(write_line(4, hit_line));
    wait_quiet();
    hold(blocker, 1'b1);
    void'(write_line(4, blocker));
    void'(write_line(4, hit_line, 2));
    wait_cycles(40);
    snoop_now(hit_line, SNP_FWD);
    wait_snoops();
    wait_cycles(100);
    hold(blocker, 1'b0);
    wait_request(hit_line, 3, 1);
    wait_quiet();
  endtask

  task automatic crossing_writes();
    line_t x;
    line_t y;

    x = line_at(46, 101);
    y = line_at(47, 101);
    hold(x, 1'b1);
    void'(write_line(6, x, 1));
    void'(write_line(6, y, 1));
    wait_comp_ack(y);
    snoop_now(y, SNP_INV);
    wait_snoops();
    wait_request(y, 1, 2);
    wait_cycles(100);
    hold(x, 1'b0);
    wait_quiet();
  endtask

  task automatic hole_in_owned_line();
    line_t p;

    p = line_at(48, 102);
    void'(write_line(1, p));
    wait_quiet();
    if (get_line(p).req_count[full_line_op(itom_off_on)] != 1) begin
      fail($sformatf("full-line write from I did not ask with %s", req_name(full_line_op(itom_off_on))));
    end
    snoop_now(p, SNP_FWD);
    wait_snoops();
    void'(write_line(1, p, 9));
    wait_quiet();
    void'(write_line(2, p));
    wait_quiet();
    if (get_line(p).req_count[3] != 1) begin
      fail($sformatf("write with a hole to an O line sent %0d UPGRADE", get_line(p).req_count[3]));
    end
    snoop_now(p, SNP_FWD);
    wait_snoops();
    void'(write_line(2, p));
    wait_quiet();
    if (get_line(p).req_count[3] != 2 || get_line(p).req_count[full_line_op(itom_off_on)] != 1) begin
      fail("full-line write to an O line did not ask with UPGRADE");
    end
  endtask

  task automatic forward_races_itom();
    line_t f;
    line_t blocker;

    f = line_at(50, 103);
    blocker = line_at(51, 103);
    hold(blocker, 1'b1);
    void'(write_line(7, blocker, 2));
    snoop_after(f, SNP_FWD, 1'b0);
    void'(write_line(7, f));
    wait_comp_ack(f);
    wait_snoops();
    wait_cycles(50);
    hold(blocker, 1'b0);
    wait_quiet();
    if (get_line(f).req_count[full_line_op(itom_off_on)] < 2) begin
      fail("line forwarded between its ITOM grant and its merge did not ask again");
    end
  endtask

  task automatic invalidate_during_upgrade();
    line_t u;

    u = line_at(52, 104);
    void'(write_line(3, u, 1));
    wait_quiet();
    snoop_now(u, SNP_FWD);
    wait_snoops();
    hold(u, 1'b1);
    void'(write_line(3, u, 5));
    wait_request(u, 3, 1);
    snoop_now(u, SNP_INV);
    wait_snoops();
    hold(u, 1'b0);
    wait_quiet();
  endtask

  task automatic snoop_after_grant();
    line_t g;

    for (int k = 0; k < 4; k++) begin
      g = line_at(54 + k, 105);
      snoop_after(g, (k % 2 == 0) ? SNP_INV : SNP_FWD, 1'b0);
      void'(write_line(k, g, k < 2 ? 0 : 3));
    end
    wait_quiet();
  endtask

  task automatic snoop_leaving_lines();
    for (int t = 0; t < 4; t++) begin
      void'(write_line(t, line_at(60, 110 + t)));
    end
    wait_quiet();
    snoop_on_writeback = SNP_FWD;
    for (int t = 0; t < 4; t++) begin
      void'(write_line(t, line_at(60, 120 + t), 2));
    end
    wait_quiet();
    snoop_on_writeback = SNP_INV;
    for (int t = 0; t < 4; t++) begin
      void'(write_line(t, line_at(60, 130 + t), 2));
    end
    wait_quiet();
    snoop_on_writeback = 0;
  endtask

  task automatic quiet_snoops_on_owned();
    for (int t = 0; t < 6; t++) begin
      snoop_now(line_at(60, 130 + t % 4), t % 3 == 2 ? SNP_INV : SNP_FWD);
      wait_snoops();
      wait_cycles(20);
    end
  endtask

  // A snoop at every offset from a write hit on M, so some meet its merge
  task automatic snoop_meets_merge();
    int    sets[4] = '{58, 59, 61, 62};
    line_t m;

    for (int delay = 0; delay < 16; delay++) begin
      m = line_at(sets[delay % 4], 140 + delay / 4);
      void'(write_line(5, m));
      wait_quiet();
      void'(write_line(5, m, delay % 3));
      plan_snoop(m, delay % 4 == 3 ? SNP_INV : SNP_FWD, cycle + delay);
      wait_quiet();
    end
  endtask

  // SNOOP BEATS BEHIND HELD DATA-OUT CREDITS
  // The home keeps credits back so that snoop beats wait in the write-back
  // buffers or as queued read jobs while other responses leave.

  task automatic wait_answers(input int timeout = 3000);
    int waited;
    bit open;

    waited = 0;
    do begin
      open = snoop_plans.size() > 0;
      foreach (snoops[id]) begin
        if (!snoops[id].answered) begin
          open = 1'b1;
        end
      end
      if (open) begin
        @(negedge clk);
        waited++;
        if (waited > timeout) begin
          fail($sformatf("snoop responses not sent after %0d cycles", timeout));
          return;
        end
      end
    end while (open);
  endtask

  // Keep data-out credits back and spend those the agent holds on forwards
  task automatic hold_data_credits(input line_t owned);
    wait_cycles(credit_delay_max + 4);
    out_held[CH_DAT_OUT] = 1'b1;
    while (out_credit[CH_DAT_OUT] >= 2) begin
      snoop_now(owned, SNP_FWD);
      wait_snoops();
    end
  endtask

  // Keep response-out credits back and spend those the agent holds on snoops
  // of lines it never held
  task automatic hold_response_credits(input line_t unheld);
    wait_cycles(credit_delay_max + 4);
    out_held[CH_RSP_OUT] = 1'b1;
    for (int k = 0; out_credit[CH_RSP_OUT] > 0; k++) begin
      snoop_now(unheld + line_t'(k * 64), SNP_FWD);
      wait_answers();
    end
  endtask

  // One credit every 20 cycles, then all of them
  task automatic release_response_credits(input int count);
    for (int k = 0; k < count; k++) begin
      out_held[CH_RSP_OUT] = 1'b0;
      wait_cycles(1);
      out_held[CH_RSP_OUT] = 1'b1;
      wait_cycles(20);
    end
    out_held[CH_RSP_OUT] = 1'b0;
  endtask

  // Three forwards fill the line buffers and the next ones queue their reads
  // with their responses sent. A queued read keeps its snoop's credit, so no
  // more than four can queue. With a credit to spare, five snoops without
  // data are answered behind them. Forwards past four, and the snoops without
  // data when no credit is left, are sent as the data-out credits return and
  // meet the queue as it drains. Every beat must leave.
  task automatic snoop_beats_overtaken(input int queued, input int tag);
    line_t owned[9];
    int    waiting;

    for (int k = 0; k < queued + 3; k++) begin
      owned[k] = line_at(24 + k, tag);
      void'(write_line(k % 8, owned[k]));
    end
    wait_quiet();
    hold_data_credits(owned[0]);
    waiting = queued < SNP_CREDITS ? queued : SNP_CREDITS;
    for (int k = 0; k < waiting + 3; k++) begin
      snoop_now(owned[k], SNP_FWD);
      wait_answers();
    end
    if (waiting < SNP_CREDITS) begin
      for (int k = 0; k < 5; k++) begin
        snoop_now(line_at(24 + k, 241), SNP_INV);
        wait_answers();
      end
    end
    wait_cycles(20);

    out_held[CH_DAT_OUT] = 1'b0;
    for (int k = waiting + 3; k < queued + 3; k++) begin
      snoop_now(owned[k], SNP_FWD);
    end
    if (waiting == SNP_CREDITS) begin
      for (int k = 0; k < 5; k++) begin
        snoop_now(line_at(24 + k, 241), SNP_INV);
      end
    end
    wait_snoops();
    wait_quiet();
  endtask

  // A dirty victim's WRITEBACK can leave while its read still waits, but the
  // miss's ownership request only once that read has reached a line buffer
  task automatic wait_writebacks(input int count, input int timeout = 3000);
    longint already;
    int     waited;

    already = exp_writebacks;
    waited = 0;
    while (exp_writebacks < already + count) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%0d of %0d write-backs after %0d cycles", exp_writebacks - already, count, timeout));
        return;
      end
    end
  endtask

  // Victims of misses in one set take the first read places behind full line
  // buffers, and forwards queue their reads behind them: the first ones with
  // their responses sent, the rest with their responses held for lack of a
  // response-out credit. Each read then reaches a buffer, but the beats of a
  // held response must wait for it. Only four forwards can queue, one for each
  // snoop credit, so the victims take the places ahead of them. The first
  // round fills all eight places and the second seven.
  task automatic snoop_reads_behind_held_responses(input int victims, input int sent, input int tag);
    line_t owned[7];

    for (int k = 0; k < 3 + SNP_CREDITS; k++) begin
      owned[k] = line_at(33 + k, tag);
      void'(write_line(k % 8, owned[k]));
    end
    for (int k = 0; k < 4; k++) begin
      void'(write_line(k, line_at(40, tag + 16 + k)));
    end
    wait_quiet();
    hold_data_credits(owned[0]);
    for (int k = 0; k < 3; k++) begin
      snoop_now(owned[k], SNP_FWD);
      wait_answers();
    end

    // dirty victims queue their reads before the forwards
    for (int k = 0; k < victims; k++) begin
      void'(write_line(k, line_at(40, tag + 20 + k)));
    end
    wait_writebacks(victims);

    for (int k = 3; k < 3 + sent; k++) begin
      snoop_now(owned[k], SNP_FWD);
      wait_answers();
    end
    hold_response_credits(line_at(33, tag + 1));
    for (int k = 3 + sent; k < 3 + SNP_CREDITS; k++) begin
      snoop_now(owned[k], SNP_FWD);
    end
    while (snoop_plans.size() > 0) begin
      wait_cycles(1);
    end
    wait_cycles(20);

    out_held[CH_DAT_OUT] = 1'b0;
    wait_cycles(100);
    release_response_credits(SNP_CREDITS - sent);
    wait_snoops();
    wait_quiet();
  endtask

  // A forward of a line granted by ITOM and not yet merged queues its read
  // fifth behind full buffers, after a forward whose read takes the whole
  // line, and must send only the bytes the line holds (none here). The ITOM
  // line cannot merge because the older write of its ID waits for a held
  // grant. Only four forwards can queue, so a dirty victim's read takes the
  // first place.
  task automatic partial_read_queued();
    line_t owned[6];
    line_t blocker;
    line_t granted;

    for (int k = 0; k < 6; k++) begin
      owned[k] = line_at(1 + k, 248);
      void'(write_line(k, owned[k]));
    end
    for (int k = 0; k < 4; k++) begin
      void'(write_line(k, line_at(12, 250 + k)));
    end
    wait_quiet();
    blocker = line_at(8, 248);
    granted = line_at(9, 248);
    hold(blocker, 1'b1);
    void'(write_line(7, blocker, 2));
    void'(write_line(7, granted));
    wait_comp_ack(granted);

    hold_data_credits(owned[0]);
    for (int k = 0; k < 3; k++) begin
      snoop_now(owned[k], SNP_FWD);
      wait_answers();
    end
    void'(write_line(0, line_at(12, 254)));
    wait_writebacks(1);
    for (int k = 3; k < 5; k++) begin
      snoop_now(owned[k], SNP_FWD);
      wait_answers();
    end
    hold_response_credits(line_at(1, 249));
    snoop_now(owned[5], SNP_FWD);
    snoop_now(granted, SNP_FWD);
    while (snoop_plans.size() > 0) begin
      wait_cycles(1);
    end
    wait_cycles(20);

    out_held[CH_DAT_OUT] = 1'b0;
    wait_cycles(100);
    release_response_credits(2);
    wait_snoops();
    hold(blocker, 1'b0);
    wait_quiet();
  endtask

  // Dirty victims of three misses take the line buffers while data-out
  // credits are held, and a forward then queues its read behind them. Its
  // credit can come back only after a victim's last beat.
  task automatic snoop_read_behind_victims();
    line_t owned;

    owned = line_at(19, 500);
    void'(write_line(0, owned));
    for (int k = 0; k < 4; k++) begin
      void'(write_line(k, line_at(23, 500 + k)));
    end
    wait_quiet();
    hold_data_credits(owned);
    for (int k = 0; k < LINE_BUFFERS; k++) begin
      void'(write_line(k, line_at(23, 504 + k)));
    end
    wait_writebacks(LINE_BUFFERS);
    snoop_now(owned, SNP_FWD);
    wait_answers();
    wait_cycles(40);
    out_held[CH_DAT_OUT] = 1'b0;
    wait_snoops();
    wait_quiet();
  endtask

  task automatic wait_response_credits(input int timeout = 3000);
    int waited;

    waited = 0;
    while (out_credit[CH_RSP_OUT] < out_max[CH_RSP_OUT]) begin
      wait_cycles(1);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("agent holds %0d of %0d response-out credits after %0d cycles", out_credit[CH_RSP_OUT],
                       out_max[CH_RSP_OUT], timeout));
        return;
      end
    end
    wait_cycles(2);
  endtask

  task automatic give_data_credits(input int count);
    out_held[CH_DAT_OUT] = 1'b0;
    wait_cycles(count);
    out_held[CH_DAT_OUT] = 1'b1;
  endtask

  // Return the data-out credits and keep the response-out credits back for
  // hold_cycles more. The beats of every forward whose response has left must
  // follow within held_beats_bound cycles, although later responses still
  // wait. The interface bounds no beat, so the bound is the bench's own, far
  // below the cycles for which the response-out credits stay held.
  task automatic release_data_credits(input string name, input int hold_cycles);
    int     ids[$];
    int     waiting;
    int     waited;
    Snoop   s;

    foreach (snoops[id]) begin
      if (snoops[id].answered && has_data(snoops[id].response)) begin
        ids.push_back(id);
      end
    end
    out_held[CH_DAT_OUT] = 1'b0;
    waited = 0;
    do begin
      waiting = 0;
      foreach (ids[k]) begin
        if (snoops.exists(ids[k]) && snoops[ids[k]].answered) begin
          waiting++;
        end
      end
      if (waiting > 0 && waited < held_beats_bound) begin
        wait_cycles(1);
        waited++;
      end
    end while (waiting > 0 && waited < held_beats_bound);

    foreach (ids[k]) begin
      if (snoops.exists(ids[k]) && snoops[ids[k]].answered) begin
        s = snoops[ids[k]];
        fail($sformatf("%s: forward of line %h sent %0d of its 2 data beats in the %0d cycles after the data-out credits returned",
                       name, s.line, $countones(s.beats), held_beats_bound));
      end
    end
    if (waiting == 0) begin
      $display("%s: beats of %0d held forwards sent %0d cycles after the data-out credits returned", name,
               ids.size(), waited);
    end
    wait_cycles(hold_cycles - waited);
  endtask

  // A forward's read queues behind full buffers with its response sent, and
  // seven responses without data follow before the response-out credits run
  // out. Three more then wait in the response queue, so that counting every
  // response rather than those with data would bring the forward's number
  // round into the queued range. Its read then reaches a buffer as the data-out
  // credits return, while the responses still wait.
  task automatic snoop_beats_past_queued_responses();
    line_t owned[5];

    for (int k = 0; k < 5; k++) begin
      owned[k] = line_at(k, 510);
      void'(write_line(k, owned[k]));
    end
    wait_quiet();
    hold_data_credits(owned[0]);
    for (int k = 1; k < 4; k++) begin
      snoop_now(owned[k], SNP_FWD);
      wait_answers();
    end
    wait_response_credits();
    out_held[CH_RSP_OUT] = 1'b1;
    snoop_now(owned[4], SNP_FWD);
    wait_answers();
    for (int k = 0; out_credit[CH_RSP_OUT] > 0; k++) begin
      snoop_now(line_at(k, 511), SNP_INV);
      wait_answers();
    end
    for (int k = 0; k < 3; k++) begin
      snoop_now(line_at(k, 512), SNP_INV);
    end
    while (snoop_plans.size() > 0) begin
      wait_cycles(1);
    end
    wait_cycles(20);

    release_data_credits("snoop_beats_past_queued_responses", 100);
    release_response_credits(3);
    wait_snoops();
    wait_quiet();
  endtask

  // Forwards fill the three buffers. The data-out credits then come back two
  // at a time while a new forward waits for a buffer, so the first buffer
  // always has a line ready and takes them. After six such forwards two more
  // responses with data wait for response-out credits, and the 3-bit numbers
  // of the second and third buffers' responses come round into the queued
  // range. Those responses left long ago, and their beats go once the
  // data-out credits return, while the two responses still wait.
  task automatic snoop_beats_past_wrapped_numbers();
    line_t owned[12];

    for (int k = 0; k < 12; k++) begin
      owned[k] = line_at(k, 520);
      void'(write_line(k % 8, owned[k]));
    end
    wait_quiet();
    hold_data_credits(owned[0]);
    for (int k = 1; k < 4; k++) begin
      snoop_now(owned[k], SNP_FWD);
      wait_answers();
    end
    for (int k = 4; k < 10; k++) begin
      snoop_now(owned[k], SNP_FWD);
      wait_answers();
      wait_cycles(10);
      give_data_credits(2);
      wait_cycles(20);
    end
    hold_response_credits(line_at(0, 521));
    snoop_now(owned[10], SNP_FWD);
    snoop_now(owned[11], SNP_FWD);
    while (snoop_plans.size() > 0) begin
      wait_cycles(1);
    end
    wait_cycles(20);

    release_data_credits("snoop_beats_past_wrapped_numbers", 100);
    release_response_credits(2);
    wait_snoops();
    wait_quiet();
  endtask

  task automatic test_snoops();
    snoop_queued_hit();
    snoop_meets_merge();
    crossing_writes();
    hole_in_owned_line();
    forward_races_itom();
    invalidate_during_upgrade();
    snoop_after_grant();
    snoop_leaving_lines();
    quiet_snoops_on_owned();
    snoop_beats_overtaken(3, 240);
    snoop_beats_overtaken(4, 242);
    snoop_beats_overtaken(5, 243);
    snoop_beats_overtaken(6, 246);
    snoop_reads_behind_held_responses(4, 2, 244);
    snoop_reads_behind_held_responses(3, 1, 254);
    partial_read_queued();
    snoop_read_behind_victims();
    snoop_beats_past_queued_responses();
    snoop_beats_past_wrapped_numbers();
  endtask

  // RESETS

  task automatic main_reset_in_traffic();
    bit [31:0] data;
    bit        slverr;
    Burst      b;

    gen_mode = 1;
    gen_interval_milli = 3000;
    gen_total = 400;
    gen_count = 0;
    gen_next_milli = cycle * 1000;
    snoop_every_lines = 4;
    wait_cycles(400);
    fork
      pulse_main_reset(300);
      begin
        wait_cycles(4);
        reg_read(REG_CTRL, data, slverr);
        if (!slverr) begin
          fail("CTRL read during main reset completed without PSLVERR");
        end
        expect_write(REG_CTRL, 32'h5, 1'b1, "CTRL write during main reset");
        expect_read(REG_ID, EXPECTED_ID, '1, 1'b0, "ID during main reset");
      end
    join
    gen_mode = 0;
    snoop_every_lines = 0;

    // the first cycle after the reset ends: a burst and an APB read
    b = write_line(1, gen_base + 46'd4000, 0);
    expect_read(REG_CTRL, 32'h0, 32'h7, 1'b0, "CTRL after main reset");
    wait_link();
    wait_quiet();
    check_counters_exact();
  endtask

  task automatic apb_reset_in_traffic();
    bit [31:0] data;
    bit        slverr;
    bit        aborted;
    Burst      b;

    gen_mode = 1;
    gen_interval_milli = 3000;
    gen_total = 300;
    gen_count = 0;
    gen_next_milli = cycle * 1000;
    set_ctrl(1'b1);
    set_ctrl(1'b0);
    wait_cycles(200);
    fork
      apb_access(1'b0, REG_CNT_LINES, '0, data, slverr, aborted);
      begin
        @(posedge apb_clk);
        @(posedge apb_clk);
        #1.3;
        apb_rst_n = 1'b0;
      end
    join
    if (!aborted) begin
      fail("APB read was not cut short by apb_rst_n");
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    wait_cycles(30);
    @(negedge apb_clk);
    #0.7;
    apb_rst_n = 1'b1;

    // the first cycle after: an APB read and a burst
    fork
      expect_read(REG_CTRL, ctrl_word(1'b0), 32'h7, 1'b0, "CTRL after APB reset");
      b = write_line(2, gen_base + 46'd5000, 1);
    join
    while (gen_count < gen_total) begin
      wait_cycles(100);
    end
    wait_quiet();

    // the main-domain registers keep their values through an APB reset
    set_ctrl(1'b1);
    wait_cycles(50);
    #0.4;
    apb_rst_n = 1'b0;
    wait_cycles(40);
    apb_rst_n = 1'b1;
    expect_read(REG_CTRL, ctrl_word(1'b1), 32'h7, 1'b0, "CTRL kept through an APB reset");
    undrain();
    check_counters_exact();
  endtask

  task automatic drain_then_reset();
    line_t first;

    first = gen_base + 46'd6000;
    for (int k = 0; k < 8; k++) begin
      void'(write_line(k, first + line_t'(k), k % 3));
    end
    wait_quiet();
    drain_agent();
    check_memory();
    pulse_main_reset(20);
    wait_link();
    for (int k = 0; k < 8; k++) begin
      void'(write_line(k, first + line_t'(k), 1));
    end
    wait_quiet();
    for (int k = 0; k < 8; k++) begin
      if (get_line(first + line_t'(k)).req_count[1] + get_line(first + line_t'(k)).req_count[2] < 2) begin
        fail($sformatf("line %h did not ask for ownership again after reset", first + line_t'(k)));
      end
    end
  endtask

  task automatic idle_reset();
    wait_cycles(600);
    pulse_main_reset(6);
    wait_link();
    void'(write_line(0, gen_base + 46'd7000));
    wait_quiet();
  endtask

  // A presented B response falls with rst_n, between clock edges, as the AXI
  // readies and fab_link_up do
  task automatic bvalid_in_reset();
    int waited;

    bready_percent = 0;
    void'(write_line(3, gen_base + 46'd7200, 1));
    waited = 0;
    while (axi_bvalid !== 1'b1 && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    if (axi_bvalid !== 1'b1) begin
      fail("no B response presented 3000 cycles after a one-line write with axi_bready low");
    end
    wait_cycles(3);
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    #0.2;
    if (axi_bvalid !== 1'b0) begin
      fail("axi_bvalid still high 0.2 ns after rst_n fell between clock edges");
    end
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || fab_link_up !== 1'b0) begin
      fail("AXI ready or fab_link_up still high 0.2 ns after rst_n fell between clock edges");
    end
    wait_cycles(10);
    #0.41;
    rst_n = 1'b1;
    bready_percent = 100;
    wait_link();
    void'(write_line(3, gen_base + 46'd7200, 2));
    wait_quiet();
  endtask

  task automatic test_resets();
    main_reset_in_traffic();
    apb_reset_in_traffic();
    drain_then_reset();
    idle_reset();
    bvalid_in_reset();
    if (mbist_fault_macro >= 0) begin
      drain_agent();
      mbist_by_register();
      undrain();
      void'(write_line(0, gen_base + 46'd7100, 2));
      wait_quiet();
    end
  endtask

  // REGISTERS, UNSUPPORTED BURSTS AND MBIST

  task automatic register_map();
    expect_read(REG_ID, EXPECTED_ID, '1, 1'b0, "ID");
    expect_write(REG_ID, 32'h1234_5678, 1'b0, "ID write");
    expect_read(REG_ID, EXPECTED_ID, '1, 1'b0, "ID after write");
    expect_read(REG_CTRL, ctrl_word(1'b0), 32'h7, 1'b0, "CTRL at reset");
    expect_write(REG_STATUS, 32'hFFFF_FFFF, 1'b0, "STATUS write");
    expect_write(REG_CNT_LINES, 32'hFFFF_FFFF, 1'b0, "CNT_LINES write");
    expect_write(REG_CNT_ERRORS, 32'h5, 1'b0, "CNT_ERRORS write");
    check_counters_exact();
    expect_read(12'h00C, 32'h0, '1, 1'b1, "unlisted offset 00C");
    expect_read(12'h020, 32'h0, '1, 1'b1, "unlisted offset 020");
    expect_read(12'h104, 32'h0, '1, 1'b1, "unlisted offset 104");
    expect_read(12'hFFC, 32'h0, '1, 1'b1, "unlisted offset FFC");
    expect_write(12'h00C, 32'h1, 1'b1, "write to unlisted offset 00C");
    expect_write(12'h040, 32'h1, 1'b1, "write to unlisted offset 040");
    set_ctrl(1'b1);
    expect_read(REG_CTRL, ctrl_word(1'b1), 32'h7, 1'b0, "CTRL.DRAIN set");
    undrain();
    expect_read(REG_CTRL, ctrl_word(1'b0), 32'h7, 1'b0, "CTRL.DRAIN cleared");
  endtask

  task automatic unsupported_bursts();
    Burst b;

    for (int k = 0; k < 8; k++) begin
      void'(write_line(9, gen_base + 46'd8000 + line_t'(k), 1));
      case (k)
        0: b = make_burst(9, {gen_base + 46'd8100, 6'd0}, 2, 4, 1);
        1: b = make_burst(9, {gen_base + 46'd8101, 6'd0}, 1, 6, 1);
        2: b = make_burst(9, {gen_base + 46'd8102, 6'd0}, 4, 5, 0);
        3: b = make_burst(9, {gen_base + 46'd8103, 6'd0}, 4, 5, 2);
        4: b = make_burst(9, {gen_base + 46'd8104, 6'd0} + 52'd8, 2, 5, 1);
        5: b = make_burst(9, {gen_base[45:6], 6'd63, 6'd0} + 52'd32, 2, 5, 1);
        6: b = make_burst(10, {gen_base + 46'd8106, 6'd0}, 256, 5, 1);
        default: b = make_burst(9, {gen_base + 46'd8107, 6'd0}, 3, 5, 3);
      endcase
      post_burst(b);
    end
    w_lead = 1'b1;
    wait_quiet();
    check_counters_exact();
  endtask

  task automatic test_mbist();
    bit [31:0] status;

    register_map();
    unsupported_bursts();

    // MBIST_START is ignored unless the agent is drained
    for (int k = 0; k < 6; k++) begin
      void'(write_line(k, gen_base + 46'd9000 + line_t'(k)));
    end
    wait_quiet();
    expect_write(REG_CTRL, ctrl_word(1'b0, 1'b1), 1'b0, "MBIST_START while not drained");
    wait_cycles(100);
    read_status(status);
    if (status[2] || status[3]) begin
      fail($sformatf("MBIST started while the agent was not drained (STATUS %h)", status));
    end
    if (status[1]) begin
      fail("STATUS.DRAINED set while the agent holds dirty lines");
    end
    expect_read(REG_CTRL, ctrl_word(1'b0), 32'h7, 1'b0, "CTRL after an ignored MBIST_START");

    drain_agent();
    check_memory();
    mbist_by_register();
    undrain();
    for (int k = 0; k < 6; k++) begin
      void'(write_line(k, gen_base + 46'd9000 + line_t'(k), 2));
    end
    wait_quiet();

    drain_agent();
    check_memory();
    mbist_by_pins();
    read_status(status);
    if (!status[3] || status[4] != (mbist_fault_macro >= 0)) begin
      fail($sformatf("STATUS %h after MBIST from the pins", status));
    end
    pulse_main_reset(10);
    wait_link();
    for (int k = 0; k < 6; k++) begin
      void'(write_line(k, gen_base + 46'd9000 + line_t'(k), 1));
    end
    wait_quiet();
  endtask

  // COUNTEREXAMPLES OF THE PROTOCOL MODELS

  // A snoop to a merged entry that is still live must leave the line I
  task automatic merged_entry_snooped();
    line_t a;

    for (int delay = 0; delay < 10; delay++) begin
      a = line_at(10 + delay % 4, 150 + delay);
      snoop_after(a, SNP_INV, 1'b1, delay);
      void'(write_line(11, a, 2));
      void'(write_line(11, a, 3));
      wait_quiet();
    end
  endtask

  // A merge must not start in the cycle a snoop takes its line
  task automatic merge_meets_snoop();
    line_t a;
    line_t b;

    for (int delay = 0; delay < 10; delay++) begin
      a = line_at(14, 160 + delay);
      b = line_at(15, 160 + delay);
      snoop_after(b, SNP_INV, 1'b1, delay);
      void'(write_line(12, a, 1));
      void'(write_line(12, b, 2));
      void'(write_line(12, a, 3));
      wait_quiet();
    end
  endtask

  // The write-back buffer must not be released under a snoop
  task automatic snoop_on_leaving_beats();
    for (int t = 0; t < 4; t++) begin
      void'(write_line(t, line_at(16, 170 + t)));
    end
    wait_quiet();
    for (int delay = 0; delay < 8; delay++) begin
      snoop_on_writeback = SNP_INV;
      snoop_on_writeback_delay = delay;
      void'(write_line(13, line_at(16, 180 + delay), 1));
      wait_quiet();
    end
    snoop_on_writeback = 0;
    snoop_on_writeback_delay = 0;
  endtask

  // A forward's response and a write-back of the same line cross at the home
  task automatic forward_crosses_writeback();
    line_t  written[$];
    longint start;

    for (int t = 0; t < 4; t++) begin
      written.push_back(line_at(18, 190 + t));
      void'(write_line(t, written[t]));
    end
    wait_quiet();
    for (int delay = 0; delay < 8; delay++) begin
      start = cycle + delay;
      foreach (written[i]) begin
        if (get_line(written[i]).dir != DIR_I) begin
          plan_snoop(written[i], SNP_FWD, start);
          start++;
        end
      end
      written.push_back(line_at(18, 200 + delay));
      void'(write_line(14, written[$], 2));
      wait_quiet();
    end
  endtask

  // A snoop on a dirty victim whose read waits for a line buffer must send
  // the victim, not the fill written into the slot meanwhile. The home keeps
  // data-out credits back so that the three buffers stay busy, and the two
  // invalidations are swept around the cycles in which the misses take their
  // victims, since only one offset of each meets the victim before its read.
  task automatic snoop_read_behind_fill();
    line_t held_lines[4];
    line_t first;
    line_t second;
    line_t line;
    int    forwards;
    int    waited;
    int    both_left;

    both_left = 0;
    for (int run = 0; run < 30; run++) begin
      for (int t = 0; t < 4; t++) begin
        held_lines[t] = line_at(22, 220 + run * 8 + t);
        void'(write_line(t, held_lines[t]));
      end
      wait_quiet();
      wait_cycles(8);

      // spend every data-out credit on forwards
      out_held[CH_DAT_OUT] = 1'b1;
      forwards = 0;
      while (out_credit[CH_DAT_OUT] >= 2) begin
        snoop_now(held_lines[forwards % 4], SNP_FWD);
        wait_snoops();
        forwards++;
      end

      // two partial misses take ways 0 and 2, each met by an invalidation
      first = line_at(22, 220 + run * 8 + 4);
      second = line_at(22, 220 + run * 8 + 5);
      void'(write_line(15, first, 1));
      void'(write_line(15, second, 1));
      plan_snoop(held_lines[0], SNP_INV, cycle + 4 + run / 5);
      plan_snoop(held_lines[2], SNP_INV, cycle + 5 + run / 5 + run % 5);

      // the second miss's fill goes in before the credits come back
      waited = 0;
      while ((get_line(second).grants == 0 || get_line(second).ack_wait) && waited < 300) begin
        wait_cycles(1);
        waited++;
      end
      wait_cycles(10);
      out_held[CH_DAT_OUT] = 1'b0;
      wait_quiet();
      if (get_line(held_lines[0]).req_count[4] > 0 && get_line(held_lines[2]).req_count[4] > 0) begin
        both_left++;
      end

      // empty the set for the next run
      for (int t = 0; t < 6; t++) begin
        line = line_at(22, 220 + run * 8 + t);
        if (get_line(line).dir != DIR_I) begin
          snoop_now(line, SNP_INV);
        end
      end
      wait_snoops();
      wait_quiet();
    end
    if (both_left == 0) begin
      fail("no run of the snooped-victim sweep wrote back both victims");
    end
  endtask

  task automatic test_model_cases();
    merged_entry_snooped();
    merge_meets_snoop();
    snoop_on_leaving_beats();
    forward_crosses_writeback();
    crossing_writes();
    snoop_leaving_lines();
    snoop_read_behind_fill();
  endtask

  // REPLAY INTO THE HELD WAY

  int departed[line_t];                  // WRITEBACK and EVICT requests at the last look

  // Lines of a list that have sent a WRITEBACK or EVICT since the last look
  function automatic string new_departures(line_t watched[$]);
    string text;
    int    count;

    text = "";
    foreach (watched[i]) begin
      count = get_line(watched[i]).req_count[4] + get_line(watched[i]).req_count[5];
      if (departed.exists(watched[i]) && count != departed[watched[i]]) begin
        text = {text, $sformatf(" %h", watched[i])};
      end
      departed[watched[i]] = count;
    end
    return text;
  endfunction

  // Take exactly count B responses while bready_percent is 0
  task automatic release_b(input int count);
    longint target;
    int     waited;

    target = bursts_done + count;
    b_single_left = count;
    waited = 0;
    while (bursts_done < target) begin
      @(negedge clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%0d B responses not taken after %0d cycles", count, waited));
        b_single_left = 0;
        return;
      end
    end
  endtask

  task automatic expect_answer(input line_t line, input int want, input string what);
    int got;

    snoop_now(line, SNP_INV);
    wait_snoops();
    got = get_line(line).last_answer;
    if (got != want) begin
      fail($sformatf("%s: SNP_INV of line %h answered %s, expected %s",
                     what, line, got < 0 ? "nothing" : rsp_name(got), rsp_name(want)));
    end
  endtask

  // Lines C and A of set 62 each take an invalidated way, merge and cannot
  // commit while the B channel is full, and are then invalidated, so ways 1
  // and 2 are both invalid and pending. A second write to C waits behind the
  // first and replays at its commit with its grant held. The replay must take
  // C's own way 2. A's commit then frees way 1, and a new line D takes it
  // without a victim while hits keep ways 0 and 3 pending.
  task automatic replay_takes_held_way();
    line_t ways[4];
    line_t others[5];
    line_t watched[$];
    line_t line_a;
    line_t line_c;
    line_t line_d;
    string left;

    home_latency = 4;
    line_c = line_at(62, 810);
    line_a = line_at(62, 811);
    line_d = line_at(62, 812);
    for (int t = 0; t < 4; t++) begin
      ways[t] = line_at(62, 800 + t);
      watched.push_back(ways[t]);
    end
    watched.push_back(line_c);
    watched.push_back(line_a);
    watched.push_back(line_d);

    // the case needs L0 to L3 in ways 0 to 3, so the set starts empty
    wait_quiet();
    drain_agent();
    undrain();
    void'(new_departures(watched));
    for (int t = 0; t < 4; t++) begin
      void'(write_line(t, ways[t]));
      wait_quiet();
    end
    left = new_departures(watched);
    if (left != "") begin
      fail($sformatf("replay case: lines L0 to L3 of the drained set 62 sent victims:%s", left));
    end

    // B channel full, one response presented and four queued
    bready_percent = 0;
    for (int j = 0; j < 5; j++) begin
      others[j] = line_at(56 + j, 800);
      void'(write_line(1, others[j]));
    end
    for (int j = 0; j < 5; j++) begin
      wait_comp_ack(others[j]);
    end
    wait_cycles(40);

    // C into way 2, A into way 1, both merged and held by the B channel
    expect_answer(ways[2], RSP_DATA_I, "replay case, way 2");
    void'(write_line(2, line_c, 1));
    wait_comp_ack(line_c);
    wait_cycles(30);
    expect_answer(ways[1], RSP_DATA_I, "replay case, way 1");
    void'(write_line(3, line_a, 1));
    wait_comp_ack(line_a);
    wait_cycles(30);
    left = new_departures(watched);
    if (left != "") begin
      fail($sformatf("replay case: misses into invalidated ways of set 62 sent victims:%s", left));
    end

    // a second write to C waits behind the first, then both lines are invalidated
    void'(write_line(4, line_c, 2));
    wait_cycles(40);
    expect_answer(line_c, RSP_DATA_I, "replay case, line C");
    expect_answer(line_a, RSP_DATA_I, "replay case, line A");

    // C's first write commits and the second replays, A's write commits
    hold(line_c, 1'b1);
    release_b(1);
    wait_request(line_c, 1, 2);
    wait_cycles(20);
    release_b(1);
    wait_cycles(20);

    // hits keep ways 0 and 3 pending, so D must take way 1
    void'(write_line(5, ways[0], 1));
    void'(write_line(6, ways[3], 1));
    wait_cycles(60);
    void'(write_line(7, line_d, 1));
    wait_request(line_d, 1, 1);
    wait_cycles(20);
    left = new_departures(watched);
    if (left != "") begin
      fail($sformatf("replay case: the miss of line %h sent victims out of set 62 while way 1 was invalid and free:%s",
                     line_d, left));
    end

    hold(line_c, 1'b0);
    bready_percent = 100;
    wait_quiet();
    drain_agent();
    check_memory();
    undrain();

    // the drained set holds four new lines again
    for (int t = 0; t < 4; t++) begin
      watched.push_back(line_at(62, 820 + t));
    end
    void'(new_departures(watched));
    for (int t = 0; t < 4; t++) begin
      void'(write_line(t, line_at(62, 820 + t)));
      wait_quiet();
    end
    left = new_departures(watched);
    if (left != "") begin
      fail($sformatf("replay case: four new lines in drained set 62 sent victims:%s", left));
    end
    home_latency = 64;
  endtask

  // MAIN SEQUENCE

  initial begin
    bit [31:0] seed_bits;

    foreach (out_return_due[i]) begin
      out_return_due[i] = new;
      in_sent[i] = new;
    end
    foreach (id_writes[i]) begin
      id_writes[i] = new;
      b_pending[i] = new;
    end
    foreach (ack_by_txn[i]) begin
      ack_by_txn[i] = new;
    end
    foreach (set_queue[i]) begin
      set_queue[i] = new;
    end
    snoop_ended = new;
    late_credits = new;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mbist_fault_macro=%d", mbist_fault_macro));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("snoop_credit_bad=%s", snoop_credit_bad));
    if ($test$plusargs("itom_off")) begin
      itom_off_arg = 1'b1;
    end
    if ($test$plusargs("trace")) begin
      trace_on = 1'b1;
    end

    // AXI gaps, late B ready and slow credit returns
    if ($test$plusargs("jitter")) begin
      aw_gap_percent = 20;
      w_gap_percent = 20;
      bready_percent = 70;
      credit_delay_max = 6;
    end

    seed_bits = 32'(seed);
    rng_state = {seed_bits ^ 32'h9E37_79B9, ~seed_bits ^ 32'h7F4A_7C15};
    for (int i = 0; i < test_name.len(); i++) begin
      rng_state = rng_state * 64'd6364136223846793005 + 64'(test_name[i]);
    end
    if (rng_state == 0) begin
      rng_state = 64'd1;
    end
    $display("run test=%s seed=%0d period %0.3f ns", test_name, seed, period_ns);

    start_up();
    case (test_name)
      "workload": begin
        max_cycles = 40000;
        test_workload();
      end
      "quarter": begin
        max_cycles = 40000;
        test_quarter();
      end
      "idle": begin
        max_cycles = 20000;
        test_idle();
      end
      "stride": begin
        max_cycles = 40000;
        test_stride();
      end
      "random": begin
        max_cycles = 60000;
        test_random();
      end
      "same_set": begin
        max_cycles = 90000;
        test_same_set();
      end
      "late_grant": test_late_grant();
      "snoops": test_snoops();
      "resets": test_resets();
      "mbist": begin
        max_cycles = 200000;
        test_mbist();
      end
      "model_cases": test_model_cases();
      "replay": replay_takes_held_way();
      "directed": begin
        max_cycles = 300000;
        test_model_cases();
        test_itom_off();
        replay_takes_held_way();
      end
      "itom_off": begin
        max_cycles = 200000;
        test_itom_off();
      end
      "review": max_cycles = 100000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
    review_cases();
    finish_run();
  end
