  // CTRL.ITOM_OFF CASES

  function automatic int full_line_op(bit itom_off);
    return itom_off ? 1 : 2;
  endfunction

  // A full-line write whose every byte differs from the home's copy, so that
  // the fill's bytes and the write's differ throughout
  function automatic Burst write_over_home(int id, line_t line);
    Burst       b;
    line_data_t home;

    home = mem_read(line);
    b = make_burst(id, {line, 6'd0}, 2);
    b.wdata[0] = ~home[255:0];
    b.wdata[1] = ~home[511:256];
    post_burst(b);
    return b;
  endfunction

  function automatic void expect_kinds(line_t line, int rdown, int itom, int upgrade, string what);
    LineRec r;

    r = get_line(line);
    if ((rdown >= 0 && r.req_count[1] != rdown) || (itom >= 0 && r.req_count[2] != itom) ||
        (upgrade >= 0 && r.req_count[3] != upgrade)) begin
      fail($sformatf("%s: line %h asked by RDOWN %0d, ITOM %0d and UPGRADE %0d times, expected %0d, %0d and %0d (-1 any)",
                     what, line, r.req_count[1], r.req_count[2], r.req_count[3], rdown, itom, upgrade));
    end
  endfunction

  // Ownership requests of one kind at least, and none of the other
  function automatic void expect_only(line_t line, int op, int at_least, string what);
    LineRec r;
    int     other;

    r = get_line(line);
    other = (op == 1) ? 2 : 1;
    if (r.req_count[op] < at_least || r.req_count[other] != 0) begin
      fail($sformatf("%s: line %h asked by %s %0d times and %s %0d times, expected %s at least %0d times and no %s",
                     what, line, req_name(op), r.req_count[op], req_name(other), r.req_count[other],
                     req_name(op), at_least, req_name(other)));
    end
  endfunction

  // Forward a line back and so check its bytes
  task automatic look_at(input line_t line);
    snoop_now(line, SNP_FWD);
    wait_snoops();
  endtask

  // FULL LINES WITH THE BIT SET
  // Half the lines wait behind a held write of their ID, so that their fill
  // goes in without the write and the merge writes every byte over it. Some
  // fills have their beats apart, swapped or both.
  task automatic full_lines_by_rdown();
    line_t blocker;
    line_t target[8];
    line_t owned;

    set_itom_off(1'b1);
    fill_swap_percent = 50;
    blocker = line_at(2, 600);
    hold(blocker, 1'b1);
    void'(write_line(4, blocker, 2));
    for (int k = 0; k < 8; k++) begin
      target[k] = line_at(3 + k, 600);
      get_line(target[k]).fill_gap = (k % 3) * 9;
      void'(write_over_home(k % 2 == 0 ? 4 : 5 + k, target[k]));
    end
    wait_cycles(300);
    hold(blocker, 1'b0);
    wait_quiet();
    fill_swap_percent = 0;
    for (int k = 0; k < 8; k++) begin
      expect_kinds(target[k], 1, 0, 0, "full line from I with ITOM_OFF set");
      look_at(target[k]);
    end

    // the forwards left every line in O: a second full write upgrades, or
    // reads the line after an invalidation, and a third one hits M
    for (int k = 2; k < 8; k += 4) begin
      snoop_now(target[k], SNP_INV);
    end
    wait_snoops();
    for (int k = 0; k < 8; k++) begin
      void'(write_over_home(k, target[k]));
    end
    wait_quiet();
    for (int k = 0; k < 8; k += 2) begin
      void'(write_over_home(k, target[k]));
    end
    wait_quiet();
    for (int k = 0; k < 8; k++) begin
      if (k % 4 == 2) begin
        expect_kinds(target[k], 2, 0, 0, "full lines to an invalidated line with ITOM_OFF set");
      end else begin
        expect_kinds(target[k], 1, 0, 1, "full lines to an O line, then M, with ITOM_OFF set");
      end
      look_at(target[k]);
    end

    // a fill taken to S by a forward before the merge, then asked again from S
    blocker = line_at(2, 601);
    owned = line_at(11, 600);
    hold(blocker, 1'b1);
    void'(write_line(6, blocker, 1));
    void'(write_over_home(6, owned));
    wait_comp_ack(owned);
    snoop_now(owned, SNP_FWD);
    wait_snoops();
    wait_request(owned, 1, 2);
    wait_cycles(100);
    hold(blocker, 1'b0);
    wait_quiet();
    expect_kinds(owned, 2, 0, 0, "full line forwarded between its fill and its merge");
    look_at(owned);

    // with the bit clear again the release behaviour holds
    set_itom_off(1'b0);
    owned = line_at(12, 600);
    void'(write_over_home(6, owned));
    wait_quiet();
    expect_kinds(owned, 0, 1, 0, "full line from I with ITOM_OFF clear");
    look_at(owned);
  endtask

  // SNOOPS TO FULL LINES IN FLIGHT
  // kind 0 is ITOM, 1 RDOWN from I, 2 RDOWN from S and 3 UPGRADE from O. The
  // line's write waits behind a held write of its ID, and the snoop meets it
  // once while its request is outstanding and once between grant and merge.
  task automatic snoop_full_line(input int kind, input int op, input int tag);
    line_t blocker;
    line_t target;
    int    grants;
    int    asks;

    blocker = line_at(14, tag);
    target = line_at(15, tag);
    set_itom_off(kind != 0);
    if (kind == 3) begin
      void'(write_line(3, target, 4));
      wait_quiet();
      snoop_now(target, SNP_FWD);
      wait_snoops();
    end
    hold(blocker, 1'b1);
    void'(write_line(3, blocker, 2));
    if (kind == 2) begin
      void'(write_over_home(3, target));
      wait_comp_ack(target);
      hold(target, 1'b1);
      snoop_now(target, SNP_FWD);
      wait_snoops();
      wait_request(target, 1, 2);
    end else begin
      hold(target, 1'b1);
      void'(write_over_home(3, target));
      wait_request(target, kind == 0 ? 2 : (kind == 3 ? 3 : 1), 1);
    end
    snoop_now(target, op);
    wait_snoops();

    grants = get_line(target).grants;
    asks = ownership_requests(target);
    hold(target, 1'b0);
    wait_comp_ack(target, grants + 1);
    snoop_now(target, op);
    wait_snoops();
    wait_cycles(150);
    if (ownership_requests(target) <= asks) begin
      fail($sformatf("full line of kind %0d snooped between grant and merge did not ask again", kind));
    end
    hold(blocker, 1'b0);
    wait_quiet();
    if (kind == 0) begin
      expect_only(target, 2, 2, "ITOM line snooped in flight");
    end else if (get_line(target).req_count[2] != 0) begin
      fail($sformatf("full line of kind %0d asked by ITOM with ITOM_OFF set", kind));
    end
    look_at(target);
  endtask

  // CHANGES OF THE BIT WITH FULL LINES IN EACH TRACKER STATE
  // Before the CTRL write: one line granted and one sent, both behind a held
  // write of their ID, one blocked behind the granted line, one queued for
  // issue while the home keeps the request credits, and one whose AW is taken
  // but whose W beats wait. After it, the first four keep the old kind
  // through their replays and the last takes the new one, as do new lines.
  task automatic change_in_flight(input bit old_value, input int tag);
    line_t blocker;
    line_t granted;
    line_t sent;
    line_t queued;
    line_t ingress;
    line_t later[4];
    Burst  b;
    int    old_op;
    int    new_op;
    int    waited;

    old_op = full_line_op(old_value);
    new_op = full_line_op(!old_value);
    set_itom_off(old_value);
    blocker = line_at(16, tag);
    granted = line_at(17, tag);
    sent = line_at(18, tag);
    queued = line_at(19, tag);
    ingress = line_at(20, tag);

    // granted and sent, waiting behind the held write of their ID
    hold(blocker, 1'b1);
    void'(write_line(5, blocker, 3));
    void'(write_over_home(5, granted));
    wait_comp_ack(granted);
    hold(sent, 1'b1);
    void'(write_over_home(5, sent));
    wait_request(sent, old_op, 1);

    // blocked behind the granted entry of its line
    void'(write_over_home(6, granted));
    wait_cycles(40);

    // queued for issue: the agent spends its request credits on other lines
    wait_cycles(credit_delay_max + 4);
    out_held[CH_REQ] = 1'b1;
    for (int k = 0; out_credit[CH_REQ] > 0 && k < 40; k++) begin
      void'(write_line(8 + k % 4, line_at(24 + k, tag), 1));
      wait_cycles(30);
    end
    wait_cycles(60);
    if (out_credit[CH_REQ] != 0) begin
      fail($sformatf("agent still holds %0d request credits", out_credit[CH_REQ]));
    end
    void'(write_over_home(7, queued));
    wait_cycles(150);
    if (ownership_requests(queued) != 0) begin
      fail("line meant to be queued for issue asked without a request credit");
    end

    // in the ingress: AW taken, W beats held past the CTRL write
    b = make_burst(7, {ingress, 6'd0}, 2);
    b.wdata[0] = ~mem_read(ingress)[255:0];
    b.wdata[1] = ~mem_read(ingress)[511:256];
    post_burst(b);
    pause_burst(b, 0, 800);
    waited = 0;
    while (!b.aw_taken && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (!b.aw_taken) begin
      fail("AW of the ingress line not taken");
    end

    set_itom_off(!old_value);
    for (int k = 0; k < 4; k++) begin
      later[k] = line_at(21 + k % 3, tag + 1 + k / 3);
      void'(write_over_home(12 + k, later[k]));
    end

    // the queued line goes, the sent line is granted, and snoops before the
    // merges send both granted lines back for ownership
    out_held[CH_REQ] = 1'b0;
    hold(sent, 1'b0);
    wait_comp_ack(sent);
    snoop_now(sent, SNP_INV);
    snoop_now(granted, SNP_FWD);
    wait_snoops();
    wait_cycles(200);
    hold(blocker, 1'b0);
    wait_quiet();

    expect_only(granted, old_op, 2, "line granted before the change and snooped after it");
    expect_only(sent, old_op, 2, "line sent before the change and snooped after its grant");
    expect_only(queued, old_op, 1, "line queued for issue across the change");
    expect_only(ingress, new_op, 1, "line whose W beats came after the change");
    foreach (later[k]) begin
      expect_only(later[k], new_op, 1, "line written after the change");
    end
    look_at(granted);
    look_at(sent);
    look_at(queued);
    look_at(ingress);
  endtask

  // Full-line stream with forwards while the bit changes every few hundred
  // cycles, so that lines meet the change in every state, merges included
  task automatic stream_with_changes();
    int changes;

    gen_mode = 1;
    gen_interval_milli = 3000;
    gen_total = 600;
    gen_count = 0;
    gen_next_milli = cycle * 1000;
    gen_hole_percent = 0;
    gen_base = 46'h0_1234_7000;
    snoop_every_lines = 3;
    changes = 0;
    while (gen_count < gen_total) begin
      wait_cycles(120 + rnd_below(200));
      set_itom_off(!itom_off_on);
      changes++;
    end
    wait_axi_idle();
    wait_snoops();
    snoop_every_lines = 0;
    gen_mode = 0;
    gen_hole_percent = 25;
    gen_base = 46'h0_1234_5600;
    wait_quiet();
    $display("itom_off stream: %0d changes of the bit", changes);
  endtask

  // RESETS WITH THE BIT SET
  // A main reset clears the bit and refuses a CTRL write while it lasts. An
  // APB reset keeps it. The first cycle after each reset carries an APB read
  // and a full-line burst.
  task automatic main_reset_with_bit();
    bit [31:0] data;
    bit        slverr;
    line_t     first;
    line_t     after;

    set_itom_off(1'b1);
    gen_mode = 1;
    gen_interval_milli = 3000;
    gen_total = 300;
    gen_count = 0;
    gen_next_milli = cycle * 1000;
    gen_hole_percent = 0;
    gen_base = 46'h0_1234_9000;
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
        expect_write(REG_CTRL, 32'h5, 1'b1, "CTRL write of ITOM_OFF during main reset");
      end
    join
    gen_mode = 0;
    snoop_every_lines = 0;
    gen_hole_percent = 25;
    gen_base = 46'h0_1234_5600;

    first = line_at(30, 700);
    void'(write_over_home(1, first));
    expect_read(REG_CTRL, 32'h0, 32'h7, 1'b0, "CTRL after main reset with ITOM_OFF set");
    wait_link();
    wait_quiet();
    expect_kinds(first, 0, 1, 0, "first full line after main reset");
    set_itom_off(1'b1);
    after = line_at(31, 700);
    void'(write_over_home(1, after));
    wait_quiet();
    expect_kinds(after, 1, 0, 0, "full line once ITOM_OFF is set again");
    look_at(first);
    look_at(after);
    check_counters_exact();
  endtask

  task automatic apb_reset_with_bit();
    bit [31:0] data;
    bit        slverr;
    bit        aborted;
    line_t     first;

    set_itom_off(1'b1);
    gen_mode = 1;
    gen_interval_milli = 3000;
    gen_total = 300;
    gen_count = 0;
    gen_next_milli = cycle * 1000;
    gen_hole_percent = 0;
    gen_base = 46'h0_1234_A000;
    wait_cycles(200);
    fork
      apb_access(1'b0, REG_CTRL, '0, data, slverr, aborted);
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

    first = line_at(32, 700);
    fork
      expect_read(REG_CTRL, 32'h4, 32'h7, 1'b0, "CTRL after APB reset with ITOM_OFF set");
      void'(write_over_home(2, first));
    join
    while (gen_count < gen_total) begin
      wait_cycles(100);
    end
    gen_mode = 0;
    gen_hole_percent = 25;
    gen_base = 46'h0_1234_5600;
    wait_quiet();
    expect_kinds(first, 1, 0, 0, "first full line after APB reset");
    look_at(first);
    check_counters_exact();
  endtask

  task automatic test_itom_off();
    itom_off_arg = 1'b0;
    full_lines_by_rdown();
    for (int kind = 0; kind < 4; kind++) begin
      snoop_full_line(kind, SNP_FWD, 610 + kind * 2);
      snoop_full_line(kind, SNP_INV, 611 + kind * 2);
    end
    change_in_flight(1'b0, 620);
    change_in_flight(1'b1, 640);
    stream_with_changes();
    if (full_requests[1] == 0 || full_requests[2] == 0) begin
      fail($sformatf("full lines asked by RDOWN %0d and ITOM %0d times, expected both", full_requests[1], full_requests[2]));
    end
    main_reset_with_bit();
    apb_reset_with_bit();
  endtask
