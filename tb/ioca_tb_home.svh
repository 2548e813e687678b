  // HOME: LINK, CREDITS, DIRECTORY, MEMORY AND SNOOP SOURCE

  function automatic void home_purge();
    LineRec r;

    own_by_txn.delete();
    wb_by_txn.delete();
    foreach (ack_by_txn[txn]) begin
      ack_by_txn[txn].clear();
    end
    acks_waiting = 0;
    fills.delete();
    snoops.delete();
    snoop_plans.delete();
    foreach (lines[l]) begin
      r = lines[l];
      r.dir = DIR_I;
      r.own_txn = -1;
      r.wb_txn = -1;
      r.ack_wait = 1'b0;
      r.snoop_id = -1;
      r.gave_up = 1'b0;
      r.held = 1'b0;
      r.snoop_after_grant = 0;
    end
    foreach (out_credit[i]) begin
      out_credit[i] = 0;
      out_initial_left[i] = 0;
      out_return_due[i].clear();
      in_avail[i] = 0;
      in_initial[i] = 0;
      in_sent[i].clear();
      in_late_reported[i] = 1'b0;
      nx_credit[i] = 1'b0;
    end
    rsp_credit_recent = '0;
    snoop_ended.clear();
    credited_waiting = 0;
    snoop_credit_late_reported = 1'b0;
    late_credits.clear();
    nx_snp_valid = 1'b0;
    nx_rsp_in_valid = 1'b0;
    nx_dat_in_valid = 1'b0;
  endfunction

  // A main reset discards the agent's lines, its bursts and its counters
  function automatic void main_reset_asserted();
    abandon_bursts();
    home_purge();
    rebaseline();
    plru_reset();
    itom_off_reset();
    drain_on = 1'b0;
    prev_bvalid = 1'b0;
    b_single_left = 0;
    exp_lines = 0;
    exp_errors = 0;
    exp_writebacks = 0;
    exp_snoops = 0;
    mbist_expected = 1'b0;
  endfunction

  function automatic void monitor_link();
    bit up;
    bit ack;
    bit active;

    up = (fab_link_up === 1'b1);
    ack = (fab_link_ack === 1'b1);
    if (up != prev_link_up || ack != prev_link_ack) begin
      trace($sformatf("LINK up=%0d ack=%0d", up, ack));
    end
    prev_link_ack = ack;
    if (up && !prev_link_up) begin
      link_ups++;
      if (armed && ack) begin
        fail("fab_link_up rose while fab_link_ack was still high");
      end
      if (armed && cycle - release_cycle < 64) begin
        fail($sformatf("fab_link_up rose %0d cycles after reset, before the tag RAM could be cleared",
                       cycle - release_cycle));
      end
    end
    if (!up && prev_link_up) begin
      if (rst_n === 1'b1 && !link_drop_allowed) begin
        fail("fab_link_up fell without a main reset");
      end
      home_purge();
    end
    prev_link_up = up;

    // the home acknowledges the link, and drops it only once purged
    case (link_state)
      0: begin
        if (up) begin
          link_state = 1;
          link_timer = cycle + ack_delay;
        end
      end
      1: begin
        if (!up) begin
          link_state = 0;
        end else if (cycle >= link_timer) begin
          nx_link_ack = 1'b1;
          link_state = 2;
        end
      end
      2: begin
        if (!up) begin
          link_state = 3;
          link_timer = cycle + purge_delay;
        end
      end
      default: begin
        if (cycle >= link_timer) begin
          nx_link_ack = 1'b0;
          link_state = 0;
        end
      end
    endcase

    active = up && ack;
    if (active && !link_active) begin
      link_est_cycle = cycle;
      foreach (out_initial_left[i]) begin
        out_initial_left[i] = out_max[i];
      end
    end
    link_active = active;
  endfunction

  // OUTBOUND CREDITS
  // A credit pulse counts for messages from the next edge on.

  function automatic void use_out_credit(int channel, string what);
    longint due;

    if (out_credit[channel] <= 0) begin
      fail($sformatf("%s sent without a credit", what));
    end else begin
      out_credit[channel]--;
    end
    due = cycle + 1 + rnd_below(credit_delay_max);
    if (out_return_due[channel].size() > 0 && due < out_return_due[channel].back()) begin
      due = out_return_due[channel].back();
    end
    out_return_due[channel].push(due);
  endfunction

  function automatic void count_out_credits();
    if (fab_req_credit === 1'b1) begin
      out_credit[CH_REQ]++;
    end
    if (fab_rsp_out_credit === 1'b1) begin
      out_credit[CH_RSP_OUT]++;
    end
    rsp_credit_recent = {rsp_credit_recent[0], fab_rsp_out_credit === 1'b1};
    if (fab_dat_out_credit === 1'b1) begin
      out_credit[CH_DAT_OUT]++;
    end
  endfunction

  // INBOUND CREDITS

  // Snoop s reads its data from the line slot by a job of its own, unless it
  // answered RSP_DATA_I, which may instead share its victim's line buffer
  function automatic bit owes_own_read(Snoop s);
    return s.answered && has_data(s.response) && s.response != RSP_DATA_I && s.beats != 2'b11;
  endfunction

  // Lines of data still owed whose reads were queued ahead of snoop x's read.
  // A victim's read is queued before its WRITEBACK leaves, and snoop reads in
  // the order of their responses. Each such line holds a buffer from its read
  // until its last beat.
  function automatic int owed_ahead(Snoop x);
    int n;

    n = 0;
    foreach (wb_by_txn[txn]) begin
      if (wb_by_txn[txn].op == 4 && wb_by_txn[txn].beats != 2'b11 && wb_by_txn[txn].req_cycle < x.sent_cycle) begin
        n++;
      end
    end
    foreach (snoops[id]) begin
      if (snoops[id] != x && owes_own_read(snoops[id]) && snoops[id].answer_cycle < x.answer_cycle) begin
        n++;
      end
    end
    return n;
  endfunction

  // A snoop credit needs a snoop behind it whose response has left and whose
  // read, if it has one, has reached a line buffer. The ports do not say which
  // snoop a credit is for, so the home only counts. A credit first pays the
  // oldest snoop that has ended without one, and otherwise goes to an answered
  // snoop whose beats are still to come. Such a snoop holds a line buffer
  // until its beats have left, so no more credits than there are buffers can
  // be ahead of the snoops that have ended. A read cannot have reached a
  // buffer while three lines owed ahead of it still hold all of them.
  function automatic void credit_snoop();
    int lag;
    int waiting;
    int readable;
    int ahead;
    int fewest;

    if (snoop_ended.size() > 0) begin
      lag = int'(cycle - snoop_ended.pop());
      if (lag > snoop_credit_lag_max) begin
        snoop_credit_lag_max = lag;
      end
      if (lag > snoop_credit_bound && !snoop_credit_late_reported) begin
        fail($sformatf("snoop credit returned %0d cycles after its snoop ended, more than %0d", lag, snoop_credit_bound));
        snoop_credit_late_reported = 1'b1;
      end
      return;
    end
    waiting = 0;
    readable = 0;
    fewest = 0;
    foreach (snoops[id]) begin
      if (snoops[id].answered) begin
        waiting++;
        if (!owes_own_read(snoops[id])) begin
          readable++;
        end else begin
          ahead = owed_ahead(snoops[id]);
          if (ahead < LINE_BUFFERS) begin
            readable++;
          end else if (fewest == 0 || ahead < fewest) begin
            fewest = ahead;
          end
        end
      end
    end
    if (credited_waiting >= waiting) begin
      fail("snoop credit returned with no uncredited snoop response before it");
      return;
    end
    if (credited_waiting >= readable) begin
      fail($sformatf("snoop credit returned with %0d of %0d answered snoops credited and the other reads behind %0d owed lines",
                     credited_waiting, waiting, fewest));
      return;
    end
    if (readable < waiting) begin
      credits_past_owed++;
    end
    credited_waiting++;
    if (credited_waiting > credited_waiting_max) begin
      credited_waiting_max = credited_waiting;
    end
    if (credited_waiting > LINE_BUFFERS) begin
      fail($sformatf("%0d snoops credited while their beats wait, more than the %0d line buffers hold",
                     credited_waiting, LINE_BUFFERS));
    end
  endfunction

  function automatic void count_in_credits();
    logic pulse[3];
    string name[3];

    pulse[CH_SNP] = fab_snp_credit;
    pulse[CH_RSP_IN] = fab_rsp_in_credit;
    pulse[CH_DAT_IN] = fab_dat_in_credit;
    name = '{"snoop", "response-in", "data-in"};

    // bad cases: a credit counted the cycle after its snoop was sent or its
    // response was seen, one dropped, or every credit seen past the bound
    if ((snoop_credit_bad == "early" || snoop_credit_bad == "ahead") && early_credit_cycle != 0 &&
        cycle >= early_credit_cycle && pulse[CH_SNP] !== 1'b1) begin
      pulse[CH_SNP] = 1'b1;
      early_credit_cycle = 0;
    end else if (snoop_credit_drop_next && early_credit_cycle == 0 && pulse[CH_SNP] === 1'b1) begin
      pulse[CH_SNP] = 1'b0;
      snoop_credit_drop_next = 1'b0;
    end
    if (snoop_credit_bad == "late") begin
      if (pulse[CH_SNP] === 1'b1) begin
        late_credits.push(cycle + snoop_credit_bound + 1);
      end
      pulse[CH_SNP] = late_credits.size() > 0 && late_credits.front() == cycle;
      if (pulse[CH_SNP]) begin
        void'(late_credits.pop());
      end
    end
    if (snoop_credit_bad == "lost" && !snoop_credit_bad_done && pulse[CH_SNP] === 1'b1 &&
        in_initial[CH_SNP] == in_max[CH_SNP]) begin
      pulse[CH_SNP] = 1'b0;
      snoop_credit_bad_done = 1'b1;
    end
    for (int ch = 0; ch < 3; ch++) begin
      if (pulse[ch] === 1'b1 && link_active) begin
        in_avail[ch]++;
        if (in_avail[ch] > in_max[ch]) begin
          fail($sformatf("agent returned more %s credits than the %0d it advertises", name[ch], in_max[ch]));
          in_avail[ch] = in_max[ch];
        end
        if (in_initial[ch] < in_max[ch]) begin
          in_initial[ch]++;
        end else begin
          if (in_sent[ch].size() > 0) begin
            void'(in_sent[ch].pop());
          end
          if (ch == CH_SNP) begin
            credit_snoop();
          end
        end
      end
      if (link_active && link_state == 2 && cycle - link_est_cycle == 48 && in_initial[ch] != in_max[ch]) begin
        fail($sformatf("agent returned %0d of its %0d %s credits after link-up", in_initial[ch], in_max[ch], name[ch]));
      end
      if (in_sent[ch].size() > 0 && cycle - in_sent[ch].front() > in_return_bound[ch] && !in_late_reported[ch]) begin
        fail($sformatf("%s credit not returned %0d cycles after its message", name[ch], in_return_bound[ch]));
        in_late_reported[ch] = 1'b1;
      end
    end
    if (snoop_ended.size() > 0 && cycle - snoop_ended.front() > snoop_credit_bound && !snoop_credit_late_reported) begin
      fail($sformatf("snoop credit not returned %0d cycles after its snoop ended", snoop_credit_bound));
      snoop_credit_late_reported = 1'b1;
    end
  endfunction

  function automatic void send_in(int channel);
    in_avail[channel]--;
    in_sent[channel].push(cycle);
    last_progress = cycle;
  endfunction

  // REQUESTS FROM THE AGENT

  function automatic void set_dir_i(LineRec r);
    r.dir = DIR_I;
    if (r.unacked > 0) begin
      r.resident = 1'b1;
      r.others_at_entry = others_in_set(r);
    end else begin
      r.resident = 1'b0;
    end
  endfunction

  // Kinds a request from I or S may take for the line: bit 1 RDOWN, bit 2
  // ITOM. The kind of a full line is fixed when its entry is allocated, which
  // comes after its AW and its W beats, with the ITOM_OFF value of that cycle.
  // Only writes whose beats are in can be asking.
  function automatic bit [2:0] request_kinds(line_t line, output bit all_full);
    Burst      b;
    LineWrite  w;
    bit [2:0]  kinds;
    bit [1:0]  values;
    bit        any;

    kinds = '0;
    all_full = 1'b1;
    any = 1'b0;
    for (int id = 0; id < 256; id++) begin
      for (int k = 0; k < b_pending[id].size(); k++) begin
        b = b_pending[id].at(k);
        foreach (b.pieces[i]) begin
          w = b.pieces[i];
          if (w.line == line && w.w_cycle != 0) begin
            any = 1'b1;
            if (w.mask != '1) begin
              kinds[1] = 1'b1;
              all_full = 1'b0;
            end else begin
              values = itom_off_values(w.w_cycle > w.aw_cycle ? w.w_cycle : w.aw_cycle);
              kinds[1] |= values[1];
              kinds[2] |= values[0];
            end
          end
        end
      end
    end
    all_full &= any;
    return kinds;
  endfunction

  function automatic string kind_rule(bit [2:0] kinds);
    if (kinds[1] && kinds[2]) begin
      return "either kind";
    end
    if (kinds[2]) begin
      return "ITOM, as CTRL.ITOM_OFF was clear";
    end
    if (kinds[1]) begin
      return "RDOWN";
    end
    return "no request";
  endfunction

  function automatic void own_request(LineRec r, int op, int txn);
    bit [2:0] kinds;
    bit       all_full;

    if (own_by_txn.exists(txn)) begin
      fail($sformatf("%s with txn %0d while that txn has an ownership request outstanding", req_name(op), txn));
      return;
    end
    if (r.own_txn >= 0) begin
      fail($sformatf("%s for line %h while txn %0d is asking for it", req_name(op), r.line, r.own_txn));
      return;
    end
    if (r.unacked == 0) begin
      fail($sformatf("%s for line %h with no write to it outstanding", req_name(op), r.line));
    end
    check_beats_before_request(r.line, op);
    kinds = request_kinds(r.line, all_full);
    if (all_full) begin
      full_requests[op]++;
    end

    // a snoop in flight may have changed the line in the agent already
    if (r.snoop_id < 0) begin
      if ((op == 1 || op == 2) && !(r.dir == DIR_I || r.dir == DIR_S)) begin
        fail($sformatf("%s for line %h held as %s", req_name(op), r.line, dir_name(r.dir)));
      end
      if (op == 3 && !(r.dir == DIR_O || r.dir == DIR_I)) begin
        fail($sformatf("UPGRADE for line %h held as %s", r.line, dir_name(r.dir)));
      end
      if (op == 1 && (r.dir == DIR_I || r.dir == DIR_S) && !kinds[1]) begin
        fail($sformatf("RDOWN for line %h whose outstanding writes all set every strobe, expected %s",
                       r.line, kind_rule(kinds)));
      end
    end
    if (op == 2 && !kinds[2]) begin
      fail($sformatf("ITOM for line %h, expected %s", r.line, kind_rule(kinds)));
    end

    r.own_txn = txn;
    r.own_op = op;
    r.own_due = cycle + home_latency + rnd_below(latency_jitter + 1);
    own_by_txn[txn] = r;
    plru_asked(r.line, txn);
  endfunction

  function automatic void wb_request(LineRec r, int op, int txn);
    HomeWb w;

    if (wb_by_txn.exists(txn)) begin
      fail($sformatf("%s with txn %0d while that txn has a write-back outstanding", req_name(op), txn));
      return;
    end
    if (r.wb_txn >= 0) begin
      fail($sformatf("%s for line %h while txn %0d is writing it back", req_name(op), r.line, r.wb_txn));
      return;
    end
    // A line that asks for ownership from I or S holds no dirty copy until
    // its grant, so it has nothing to write back.
    if (op == 4 && r.own_txn >= 0 && (r.own_op == 1 || r.own_op == 2)) begin
      fail($sformatf("WRITEBACK for line %h while its %s (txn %0d) waits for its grant",
                     r.line, req_name(r.own_op), r.own_txn));
    end
    if (r.snoop_id < 0 && !r.gave_up) begin
      if (op == 4 && (r.dir == DIR_I || r.dir == DIR_S)) begin
        fail($sformatf("WRITEBACK for line %h held as %s", r.line, dir_name(r.dir)));
      end
      if (op == 5 && !(r.dir == DIR_S || r.dir == DIR_OWN_FILL)) begin
        fail($sformatf("EVICT for line %h held as %s", r.line, dir_name(r.dir)));
      end
    end
    r.gave_up = 1'b0;

    w = new;
    w.txn = txn;
    w.op = op;
    w.line = r.line;
    w.beats = (op == 4) ? 2'b00 : 2'b11;
    w.be = '0;
    w.data = '0;
    w.due = cycle + home_latency + rnd_below(latency_jitter + 1);
    w.req_cycle = cycle;
    wb_by_txn[txn] = w;
    r.wb_txn = txn;
    plru_victim(r.line, txn);
    if (op == 4) begin
      exp_writebacks++;
      if (snoop_on_writeback != 0) begin
        plan_snoop(r.line, snoop_on_writeback, cycle + snoop_on_writeback_delay);
      end
    end

    // a snoop in flight may now meet the write-back
    if (r.snoop_id >= 0) begin
      if (op == 4) begin
        snoops[r.snoop_id].allowed[RSP_DATA_I] = 1'b1;
        snoops[r.snoop_id].allowed[RSP_WB_PENDING] = 1'b1;
      end else begin
        snoops[r.snoop_id].allowed[RSP_I] = 1'b1;
      end
    end
  endfunction

  function automatic void take_request();
    int     op;
    int     txn;
    line_t  line;
    LineRec r;

    op = int'(fab_req_opcode);
    txn = int'(fab_req_txn);
    line = fab_req_addr;
    use_out_credit(CH_REQ, $sformatf("%s request", req_name(op)));
    trace($sformatf("REQ op=%0d addr=%h txn=%0d", op, line, txn));
    last_progress = cycle;
    r = get_line(line);
    if (op >= 1 && op <= 5) begin
      r.req_count[op]++;
    end
    case (op)
      1, 2, 3: own_request(r, op, txn);
      4, 5: wb_request(r, op, txn);
      default: fail($sformatf("request with undefined opcode %0d", op));
    endcase
  endfunction

  // RESPONSES FROM THE AGENT

  function automatic void comp_ack(int txn);
    LineRec r;

    if (ack_by_txn[txn].size() == 0) begin
      fail($sformatf("COMP_ACK for txn %0d with no grant waiting for it", txn));
      return;
    end
    r = ack_by_txn[txn].pop();
    acks_waiting--;
    foreach (fills[i]) begin
      if (fills[i].txn == txn && fills[i].line == r.line) begin
        fail($sformatf("COMP_ACK for txn %0d before both beats of its fill", txn));
      end
    end
    r.ack_wait = 1'b0;
    if (r.snoop_after_ack != 0) begin
      plan_snoop(r.line, r.snoop_after_ack, cycle + r.snoop_ack_delay);
      r.snoop_after_ack = 0;
    end
  endfunction

  function automatic void finish_snoop(Snoop s);
    if (lines.exists(s.line)) begin
      lines[s.line].snoop_id = -1;
    end
    snoops.delete(s.id);
  endfunction

  function automatic bit has_data(int op);
    return op == RSP_DATA_O || op == RSP_DATA_S || op == RSP_DATA_I || op == RSP_PARTIAL_I;
  endfunction

  function automatic void snoop_response(int id, int op);
    Snoop   s;
    LineRec r;
    int     latency;
    bit     leaving;
    string  held;

    if (!snoops.exists(id)) begin
      fail($sformatf("%s for snoop %0d, which is not outstanding", rsp_name(op), id));
      return;
    end
    s = snoops[id];
    if (s.answered) begin
      fail($sformatf("second response %s for snoop %0d", rsp_name(op), id));
      return;
    end
    s.answered = 1'b1;
    s.response = op;
    s.answer_cycle = cycle;
    exp_snoops++;
    if (snoop_credit_bad == "ahead" && !snoop_credit_bad_done && credited_waiting == 0 && owes_own_read(s) &&
        owed_ahead(s) >= LINE_BUFFERS) begin
      early_credit_cycle = cycle + 1;
      snoop_credit_drop_next = 1'b1;
      snoop_credit_bad_done = 1'b1;
    end
    latency = int'(cycle - s.sent_cycle);
    if (latency > snoop_latency_max) begin
      snoop_latency_max = latency;
    end
    if (s.excused == 0) begin
      quiet_snoops++;
      if (latency > quiet_latency_max) begin
        quiet_latency_max = latency;
      end
    end
    if (s.excused > excused_max) begin
      excused_max = s.excused;
    end
    if (latency > 5 + s.excused) begin
      fail($sformatf("snoop %0d answered %0d cycles after it was sampled, against 5 and %0d cycles of other responses or no credit",
                     id, latency, s.excused));
    end
    r = lines[s.line];
    r.last_answer = op;
    plru_snoop_answered(s.line, s.op);
    if (!s.allowed[op]) begin
      held = dir_name(r.dir);
      if (r.wb_txn >= 0) begin
        held = {held, " and leaving"};
      end
      fail($sformatf("%s of line %h held as %s answered %s (allowed %b)",
                     s.op == SNP_FWD ? "SNP_FWD" : "SNP_INV", s.line, held, rsp_name(op), s.allowed));
    end

    leaving = leaving_possible(r);
    case (op)
      RSP_I: begin
        if (r.dir != DIR_I && r.wb_txn < 0 && leaving) begin
          r.gave_up = 1'b1;
        end
        set_dir_i(r);
      end
      RSP_S, RSP_DATA_S: r.dir = DIR_S;
      RSP_DATA_O: r.dir = DIR_O;
      RSP_DATA_I, RSP_PARTIAL_I: begin
        if (r.dir != DIR_I && r.wb_txn < 0 && leaving) begin
          r.gave_up = 1'b1;
        end
        set_dir_i(r);
      end
      default: begin
      end
    endcase
    if (!has_data(op)) begin
      snoop_ended.push(cycle);
      finish_snoop(s);
    end
  endfunction

  function automatic void complete_snoop_data(Snoop s);
    LineRec     r;
    line_data_t value;

    r = lines[s.line];
    case (s.response)
      RSP_DATA_O, RSP_DATA_S: begin
        observe(r, s.data, $sformatf("%s data", rsp_name(s.response)));
      end
      RSP_DATA_I: begin
        observe(r, s.data, "RSP_DATA_I data");
        mem[s.line] = s.data;
      end
      default: begin
        value = merge_bytes(mem_read(s.line), s.data, s.be);
        observe(r, value, "memory after RSP_PARTIAL_I");
        mem[s.line] = value;
      end
    endcase
    if (credited_waiting > 0) begin
      credited_waiting--;
    end else begin
      snoop_ended.push(cycle);
    end
    finish_snoop(s);
  endfunction

  function automatic void take_response();
    int op;
    int id;

    op = int'(fab_rsp_out_opcode);
    id = int'(fab_rsp_out_id);
    use_out_credit(CH_RSP_OUT, $sformatf("%s response", rsp_name(op)));
    trace($sformatf("RSPO op=%0d id=%0d", op, id));
    last_progress = cycle;
    if (op == RSP_COMP_ACK) begin
      comp_ack(id);
    end else begin
      snoop_response(id, op);
    end
  endfunction

  function automatic void take_data();
    int         id;
    int         beat;
    bit         snp;
    bit [31:0]  be;
    bit [255:0] data;
    Snoop       s;
    HomeWb      w;
    line_data_t value;

    id = int'(fab_dat_out_id);
    beat = int'(fab_dat_out_beat);
    snp = fab_dat_out_snp;
    be = fab_dat_out_be;
    data = fab_dat_out_data;
    use_out_credit(CH_DAT_OUT, "data-out beat");
    trace($sformatf("DATO id=%0d snp=%0d beat=%0d be=%h data=%h", id, snp, beat, be, data));
    last_progress = cycle;

    if (snp) begin
      if (!snoops.exists(id) || !snoops[id].answered || !has_data(snoops[id].response)) begin
        fail($sformatf("snoop data beat with id %0d and no data response before it", id));
        return;
      end
      s = snoops[id];
      if (s.beats[beat]) begin
        fail($sformatf("beat %0d of snoop %0d sent twice", beat, id));
        return;
      end
      if (s.response != RSP_PARTIAL_I && be != '1) begin
        fail($sformatf("%s beat %0d with byte enables %h", rsp_name(s.response), beat, be));
      end
      s.beats[beat] = 1'b1;
      s.data[beat*256 +: 256] = data;
      s.be[beat*32 +: 32] = be;
      if (s.beats == 2'b11) begin
        complete_snoop_data(s);
      end
    end else begin
      if (!wb_by_txn.exists(id) || wb_by_txn[id].op != 4) begin
        fail($sformatf("write-back beat with txn %0d and no WRITEBACK before it", id));
        return;
      end
      w = wb_by_txn[id];
      if (w.beats[beat]) begin
        fail($sformatf("beat %0d of the write-back of txn %0d sent twice", beat, id));
        return;
      end
      w.beats[beat] = 1'b1;
      w.data[beat*256 +: 256] = data;
      w.be[beat*32 +: 32] = be;
      if (w.beats == 2'b11) begin
        value = merge_bytes(mem_read(w.line), w.data, w.be);
        observe(lines[w.line], value, "write-back");
        mem[w.line] = value;
      end
    end
  endfunction

  // COMPLETIONS TO THE AGENT
  // The home answers 64 cycles after a request by default. It holds a grant
  // while a snoop to the line is out or the line is still being written back,
  // and sends no snoop to a line between its grant and the COMP_ACK.

  function automatic bit own_ready(LineRec r);
    return r.own_txn >= 0 && !r.held && r.own_due <= cycle && r.snoop_id < 0 && r.wb_txn < 0;
  endfunction

  function automatic bit grant_is_fill(LineRec r);
    return r.own_op == 1 || (r.own_op == 3 && r.dir != DIR_O);
  endfunction

  function automatic void grant_sent(LineRec r, bit by_fill);
    int txn;

    txn = r.own_txn;
    if (by_fill) begin
      r.dir = DIR_OWN_FILL;
    end else begin
      r.dir = (r.own_op == 2) ? DIR_OWN_ITOM : DIR_OWN_UPGRADE;
    end
    own_by_txn.delete(txn);
    r.own_txn = -1;
    ack_by_txn[txn].push(r);
    acks_waiting++;
    r.ack_wait = 1'b1;
    r.grant_cycle = cycle;
    r.grants++;
    r.shown_at_grant = r.shown;
    r.gave_up = 1'b0;
    if (r.snoop_after_grant != 0) begin
      plan_snoop(r.line, r.snoop_after_grant, cycle + 1);
      r.snoop_after_grant = 0;
    end
  endfunction

  function automatic void send_response();
    LineRec  grant;
    HomeWb   done;
    LineRec  r;
    longint  best;

    grant = null;
    done = null;
    best = 0;
    foreach (own_by_txn[txn]) begin
      r = own_by_txn[txn];
      if (own_ready(r) && !grant_is_fill(r)) begin
        if ((grant == null && done == null) || r.own_due < best || chance(reorder_percent)) begin
          grant = r;
          done = null;
          best = r.own_due;
        end
      end
    end
    foreach (wb_by_txn[txn]) begin
      if (wb_by_txn[txn].due <= cycle && wb_by_txn[txn].beats == 2'b11 && lines[wb_by_txn[txn].line].snoop_id < 0) begin
        if ((grant == null && done == null) || wb_by_txn[txn].due < best || chance(reorder_percent)) begin
          done = wb_by_txn[txn];
          grant = null;
          best = done.due;
        end
      end
    end

    if (grant != null) begin
      nx_rsp_in_valid = 1'b1;
      nx_rsp_in_opcode = GNT_OWN;
      nx_rsp_in_txn = 6'(grant.own_txn);
      trace($sformatf("RSPI op=%0d txn=%0d", GNT_OWN, grant.own_txn));
      grant_sent(grant, 1'b0);
      send_in(CH_RSP_IN);
    end else if (done != null) begin
      nx_rsp_in_valid = 1'b1;
      nx_rsp_in_opcode = GNT_WB_DONE;
      nx_rsp_in_txn = 6'(done.txn);
      trace($sformatf("RSPI op=%0d txn=%0d", GNT_WB_DONE, done.txn));
      r = lines[done.line];
      wb_by_txn.delete(done.txn);
      r.wb_txn = -1;
      r.gave_up = 1'b0;
      set_dir_i(r);
      send_in(CH_RSP_IN);
    end
  endfunction

  function automatic HomeFill start_fill();
    LineRec  pick;
    LineRec  r;
    HomeFill f;

    pick = null;
    foreach (own_by_txn[txn]) begin
      r = own_by_txn[txn];
      if (own_ready(r) && grant_is_fill(r)) begin
        if (pick == null || r.own_due < pick.own_due || chance(reorder_percent)) begin
          pick = r;
        end
      end
    end
    if (pick == null) begin
      return null;
    end
    f = new;
    f.txn = pick.own_txn;
    f.line = pick.line;
    f.data = mem_read(pick.line);
    f.sent = 2'b00;
    f.first_beat = chance(fill_swap_percent) ? 1 : 0;
    f.resume = 0;
    grant_sent(pick, 1'b1);
    return f;
  endfunction

  function automatic void send_fill_beat();
    HomeFill f;
    int      beat;

    f = null;
    if (fills.size() == 0 || chance(fill_swap_percent)) begin
      f = start_fill();
      if (f != null) begin
        fills.push_front(f);
      end
    end
    if (f == null) begin
      foreach (fills[i]) begin
        if (fills[i].resume <= cycle) begin
          f = fills[i];
          break;
        end
      end
    end
    if (f == null) begin
      f = start_fill();
      if (f == null) begin
        return;
      end
      fills.push_front(f);
    end
    beat = f.sent[f.first_beat] ? 1 - f.first_beat : f.first_beat;
    nx_dat_in_valid = 1'b1;
    nx_dat_in_data = f.data[beat*256 +: 256];
    nx_dat_in_txn = 6'(f.txn);
    nx_dat_in_beat = beat[0];
    trace($sformatf("DATI txn=%0d beat=%0d data=%h", f.txn, beat, f.data[beat*256 +: 256]));
    f.sent[beat] = 1'b1;
    f.resume = cycle + lines[f.line].fill_gap;
    if (f.sent == 2'b11) begin
      foreach (fills[i]) begin
        if (fills[i] == f) begin
          fills.delete(i);
          break;
        end
      end
    end
    send_in(CH_DAT_IN);
  endfunction

  // SNOOP SOURCE

  function automatic void plan_snoop(line_t line, int op, longint not_before);
    SnoopPlan p;

    if (!work_outstanding()) begin
      last_progress = cycle;
    end
    p = new;
    p.line = line;
    p.op = op;
    p.not_before = not_before;
    snoop_plans.push_back(p);
  endfunction

  // Responses the line's state allows, from the snoop outcome table
  function automatic bit [7:0] snoop_allowed(LineRec r, int op);
    bit [7:0] allowed;
    bit       fwd;
    bit       leaving;
    bit       merged;

    allowed = '0;
    fwd = (op == SNP_FWD);
    leaving = leaving_possible(r);
    merged = r.shown > r.shown_at_grant;
    if (r.wb_txn >= 0) begin
      if (wb_by_txn[r.wb_txn].op == 4) begin
        allowed[RSP_DATA_I] = 1'b1;
        allowed[RSP_WB_PENDING] = 1'b1;
      end else begin
        allowed[RSP_I] = 1'b1;
      end
      return allowed;
    end
    case (r.dir)
      DIR_I: begin
        allowed[RSP_I] = 1'b1;
        if (r.gave_up) begin
          allowed[RSP_DATA_I] = 1'b1;
        end
      end
      DIR_S: begin
        allowed[fwd ? RSP_S : RSP_I] = 1'b1;
        if (leaving) begin
          allowed[RSP_I] = 1'b1;
        end
      end
      // a write merged since the grant makes the line M
      DIR_OWN_FILL: begin
        if (merged) begin
          allowed[fwd ? RSP_DATA_O : RSP_DATA_I] = 1'b1;
        end else if (fwd) begin
          allowed[RSP_DATA_S] = 1'b1;
          allowed[RSP_DATA_O] = 1'b1;
        end else begin
          allowed[RSP_I] = 1'b1;
          allowed[RSP_DATA_I] = 1'b1;
        end
        if (leaving) begin
          allowed[RSP_DATA_I] = 1'b1;
          if (!merged) begin
            allowed[RSP_I] = 1'b1;
          end
        end
      end
      DIR_OWN_ITOM: begin
        if (!merged) begin
          allowed[RSP_PARTIAL_I] = 1'b1;
        end
        allowed[fwd ? RSP_DATA_O : RSP_DATA_I] = 1'b1;
        if (leaving) begin
          allowed[RSP_DATA_I] = 1'b1;
        end
      end
      default: begin
        allowed[fwd ? RSP_DATA_O : RSP_DATA_I] = 1'b1;
        if (leaving) begin
          allowed[RSP_DATA_I] = 1'b1;
        end
      end
    endcase
    return allowed;
  endfunction

  // A snoop's response may wait past its fifth cycle only for cycles in which
  // response-out carries a COMP_ACK or an earlier snoop's response, or the
  // agent holds no response-out credit. Called before this edge's response
  // is taken. A returned credit is held only from the third edge after its
  // pulse, because the agent registers the pulse and then its count.
  function automatic void excuse_snoop_waits();
    bit busy;
    bit other;
    int op;
    int id;
    int held;

    busy = (fab_rsp_out_valid === 1'b1);
    held = out_credit[CH_RSP_OUT] - int'(rsp_credit_recent[0]) - int'(rsp_credit_recent[1]);
    op = int'(fab_rsp_out_opcode);
    id = int'(fab_rsp_out_id);
    foreach (snoops[waiting]) begin
      if (!snoops[waiting].answered && snoops[waiting].sent_cycle < cycle) begin
        if (busy) begin
          other = op == RSP_COMP_ACK ||
                  (id != waiting && snoops.exists(id) && snoops[id].sent_cycle < snoops[waiting].sent_cycle);
        end else begin
          other = held <= 0;
        end
        if (other) begin
          snoops[waiting].excused++;
        end
      end
    end
  endfunction

  function automatic int free_snoop_id();
    int start;
    int id;

    start = rnd_below(64);
    for (int i = 0; i < 64; i++) begin
      id = (start + i) % 64;
      if (!snoops.exists(id)) begin
        return id;
      end
    end
    return -1;
  endfunction

  function automatic void send_snoop();
    SnoopPlan p;
    LineRec   r;
    Snoop     s;
    int       id;

    for (int i = 0; i < snoop_plans.size(); i++) begin
      p = snoop_plans[i];
      if (p.not_before <= cycle) begin
        r = get_line(p.line);
        if (r.snoop_id < 0 && !r.ack_wait) begin
          id = free_snoop_id();
          if (id < 0) begin
            return;
          end
          snoop_plans.delete(i);
          s = new;
          s.id = id;
          s.op = p.op;
          s.line = p.line;
          s.sent_cycle = cycle + 1;
          s.allowed = snoop_allowed(r, p.op);
          s.excused = 0;
          s.answered = 1'b0;
          s.beats = 2'b00;
          snoops[id] = s;
          r.snoop_id = id;
          plru_snoop_sent(p.line, p.op);
          nx_snp_valid = 1'b1;
          nx_snp_opcode = 2'(p.op);
          nx_snp_addr = p.line;
          nx_snp_id = 6'(id);
          trace($sformatf("SNP op=%0d addr=%h id=%0d", p.op, p.line, id));
          snoops_sent++;
          send_in(CH_SNP);
          if (snoop_credit_bad == "early" && !snoop_credit_bad_done) begin
            early_credit_cycle = cycle + 1;
            snoop_credit_bad_done = 1'b1;
          end
          return;
        end
      end
    end
  endfunction

  function automatic void home_tick();
    nx_rsp_in_valid = 1'b0;
    nx_dat_in_valid = 1'b0;
    nx_snp_valid = 1'b0;
    foreach (nx_credit[i]) begin
      nx_credit[i] = 1'b0;
    end
    if (!(link_active && link_state == 2)) begin
      return;
    end

    // credits back to the agent, with stalls in some runs
    if (credit_stalled) begin
      if (cycle >= credit_stall_end) begin
        credit_stalled = 1'b0;
      end
    end else if (credit_stall_percent > 0 && chance(credit_stall_percent)) begin
      credit_stalled = 1'b1;
      credit_stall_end = cycle + 20 + rnd_below(80);
    end
    for (int ch = 0; ch < 3; ch++) begin
      if (out_initial_left[ch] > 0) begin
        nx_credit[ch] = 1'b1;
        out_initial_left[ch]--;
      end else if (!credit_stalled && !out_held[ch] && out_return_due[ch].size() > 0 &&
                   out_return_due[ch].front() <= cycle) begin
        nx_credit[ch] = 1'b1;
        void'(out_return_due[ch].pop());
      end
    end

    if (in_avail[CH_RSP_IN] > 0) begin
      send_response();
    end
    if (in_avail[CH_DAT_IN] > 0) begin
      send_fill_beat();
    end
    if (in_avail[CH_SNP] > 0) begin
      send_snoop();
    end
  endfunction

  function automatic bit home_idle();
    return own_by_txn.size() == 0 && wb_by_txn.size() == 0 && acks_waiting == 0 && fills.size() == 0 &&
           snoops.size() == 0 && snoop_plans.size() == 0;
  endfunction

  function automatic bit work_outstanding();
    return bursts_outstanding() > 0 || w_pending.size() > 0 || !home_idle();
  endfunction

  function automatic string outstanding_summary();
    string home;

    home = $sformatf("%0d bursts, %0d W, %0d ownership, %0d write-backs, %0d COMP_ACK, %0d snoops, %0d planned",
                     bursts_outstanding(), w_pending.size(), own_by_txn.size(), wb_by_txn.size(),
                     acks_waiting, snoops.size(), snoop_plans.size());
    return $sformatf("%s; agent holds %0d/%0d/%0d request/response/data credits and is owed %0d/%0d/%0d, home holds %0d/%0d/%0d snoop/response/data",
                     home, out_credit[0], out_credit[1], out_credit[2], out_return_due[0].size(), out_return_due[1].size(),
                     out_return_due[2].size(), in_avail[0], in_avail[1], in_avail[2]);
  endfunction
