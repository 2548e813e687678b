  // AXI MASTER

  function automatic bit [255:0] random_beat();
    bit [255:0] value;

    for (int j = 0; j < 8; j++) begin
      value[j*32 +: 32] = rnd();
    end
    return value;
  endfunction

  function automatic bit burst_supported(bit [51:0] addr, int beats, int size, int burst_type);
    return size == 5 && burst_type == 1 && addr[4:0] == 5'd0 && int'(addr[11:0]) + beats * 32 <= 4096;
  endfunction

  // A burst with random data and every strobe set; callers may change the
  // strobes before posting it.
  function automatic Burst make_burst(int id, bit [51:0] addr, int beats, int size = 5, int burst_type = 1);
    Burst b;

    b = new;
    b.id = id;
    b.addr = addr;
    b.len = beats - 1;
    b.size = size;
    b.burst_type = burst_type;
    b.supported = burst_supported(addr, beats, size, burst_type);
    b.w_taken = 0;
    b.aw_taken = 1'b0;
    for (int k = 0; k < beats; k++) begin
      b.wdata.push_back(random_beat());
      b.wstrb.push_back('1);
    end
    return b;
  endfunction

  // Split a supported burst into its line writes
  function automatic void split_burst(Burst b);
    LineWrite w;
    bit [51:0] address;
    line_t     line;

    w = null;
    for (int k = 0; k <= b.len; k++) begin
      address = b.addr + 52'(k * 32);
      line = address[51:6];
      if (w == null || w.line != line) begin
        w = new;
        w.line = line;
        w.mask = '0;
        w.data = '0;
        w.id = b.id;
        w.visible = 1'b0;
        w.acked = 1'b0;
        b.pieces.push_back(w);
      end
      if (address[5]) begin
        w.mask[63:32] = b.wstrb[k];
        w.data[511:256] = b.wdata[k];
      end else begin
        w.mask[31:0] = b.wstrb[k];
        w.data[255:0] = b.wdata[k];
      end
    end
    foreach (b.pieces[i]) begin
      b.pieces[i].bits = spread_mask(b.pieces[i].mask);
    end
  endfunction

  // The watchdog counts from the first work after a quiet spell
  function automatic void post_burst(Burst b);
    if (!work_outstanding()) begin
      last_progress = cycle;
    end
    if (b.supported) begin
      split_burst(b);
    end
    aw_pending.push_back(b);
    w_pending.push_back(b);
    bursts_posted++;
  endfunction

  function automatic bit accepted_beats_left();
    foreach (w_pending[i]) begin
      if (w_pending[i].aw_taken) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int accepted_outstanding();
    int count;

    count = 0;
    foreach (b_pending[i]) begin
      count += b_pending[i].size();
    end
    return count;
  endfunction

  function automatic int bursts_outstanding();
    int count;

    count = 0;
    foreach (b_pending[i]) begin
      count += b_pending[i].size();
    end
    return count + aw_pending.size();
  endfunction

  function automatic void take_aw();
    Burst b;

    if (aw_pending.size() == 0) begin
      fail("AW handshake with no burst presented");
      return;
    end
    b = aw_pending.pop_front();
    b.aw_taken = 1'b1;
    b.aw_cycle = cycle;
    b_pending[b.id].push(b);
    last_progress = cycle;
    trace($sformatf("AW id=%0d addr=%h len=%0d size=%0d burst=%0d", b.id, b.addr, b.len, b.size, b.burst_type));
    if (drain_on) begin
      fail("AW accepted while CTRL.DRAIN is set");
    end
    if (b.supported) begin
      foreach (b.pieces[i]) begin
        register_write(b.pieces[i]);
      end
      lines_unacked += b.pieces.size();
    end else begin
      errors_unacked++;
    end
  endfunction

  function automatic void take_w();
    Burst b;
    int   k;

    if (w_pending.size() == 0) begin
      fail("W handshake with no beat presented");
      return;
    end
    b = w_pending[0];
    k = b.w_taken;
    last_progress = cycle;
    trace($sformatf("W data=%h strb=%h last=%0d", b.wdata[k], b.wstrb[k], k == b.len));
    if (drain_on && !b.aw_taken) begin
      fail("W beat without its AW accepted while CTRL.DRAIN is set");
    end
    plru_beat(b, k);
    b.w_taken++;
    if (b.w_taken == b.len + 1) begin
      void'(w_pending.pop_front());
    end
  endfunction

  function automatic void take_b();
    Burst b;
    int   id;
    int   resp;
    LineRec r;

    id = int'(axi_bid);
    resp = int'(axi_bresp);
    last_progress = cycle;
    trace($sformatf("B id=%0d resp=%0d", id, resp));
    if (b_pending[id].size() == 0) begin
      fail($sformatf("B for ID %0d with no burst outstanding", id));
      return;
    end
    b = b_pending[id].pop();
    if (b_single_left > 0) begin
      b_single_left--;
    end
    if (b.w_taken != b.len + 1) begin
      fail($sformatf("B for ID %0d before all %0d W beats of its burst (%0d taken)", id, b.len + 1, b.w_taken));
    end
    if (resp != (b.supported ? 0 : 2)) begin
      fail($sformatf("B for ID %0d burst at %h len %0d size %0d burst %0d: resp %0d, expected %0d",
                     id, b.addr, b.len, b.size, b.burst_type, resp, b.supported ? 0 : 2));
    end
    bursts_done++;
    if (b.supported) begin
      plru_burst_done(b);
    end
    if (!b.supported) begin
      exp_errors++;
      errors_unacked--;
      return;
    end
    foreach (b.pieces[i]) begin
      r = lines[b.pieces[i].line];
      r.unacked--;
      if (b.pieces[i].mask == '1) begin
        r.unacked_full--;
      end
      b.pieces[i].acked = 1'b1;
      make_visible(b.pieces[i]);

      // the agent keeps no dirty copy of a line it holds in I or S, so memory has the write
      if ((r.dir == DIR_I || r.dir == DIR_S) && r.wb_txn < 0 && r.snoop_id < 0 &&
          match_prefix(r, mem_read(r.line), '1) < 0) begin
        fail($sformatf("B for a write to line %h, held as %s, which memory does not have",
                       r.line, dir_name(r.dir)));
      end
      if (snoop_every_lines > 0) begin
        snoop_line_counter++;
        if (snoop_line_counter % snoop_every_lines == 0) begin
          plan_snoop(b.pieces[i].line, SNP_FWD, cycle + 8 + rnd_below(24));
        end
      end
    end
    exp_lines += b.pieces.size();
    lines_unacked -= b.pieces.size();
    lines_merged += b.pieces.size();
    if (window_from_lines > 0 && window_from_cycle == 0 && lines_merged >= window_from_lines) begin
      window_from_cycle = cycle;
      window_from_ns = $realtime;
    end
    if (window_to_lines > 0 && window_to_cycle == 0 && lines_merged >= window_to_lines) begin
      window_to_cycle = cycle;
      window_to_ns = $realtime;
    end
  endfunction

  // The root port's master shares rst_n, so its bursts are abandoned
  function automatic void abandon_bursts();
    aw_pending.delete();
    w_pending.delete();
    foreach (b_pending[i]) begin
      b_pending[i].clear();
    end
    lines_unacked = 0;
    errors_unacked = 0;
  endfunction

  function automatic void axi_drive_next(bit aw_hs, bit w_hs);
    Burst b;
    int   k;

    // AW holds its burst until taken
    if (axi_awvalid === 1'b1 && !aw_hs) begin
      nx_awvalid = 1'b1;
    end else if (aw_pending.size() > 0 && !chance(aw_gap_percent)) begin
      b = aw_pending[0];
      nx_awvalid = 1'b1;
      nx_awid = 8'(b.id);
      nx_awaddr = b.addr;
      nx_awlen = 8'(b.len);
      nx_awsize = 3'(b.size);
      nx_awburst = 2'(b.burst_type);
    end else begin
      nx_awvalid = 1'b0;
    end

    // W in AW order, possibly ahead of its AW
    if (axi_wvalid === 1'b1 && !w_hs) begin
      nx_wvalid = 1'b1;
    end else if (w_pending.size() > 0 && (w_lead || w_pending[0].aw_taken) && !chance(w_gap_percent) && !w_paused()) begin
      b = w_pending[0];
      k = b.w_taken;
      nx_wvalid = 1'b1;
      nx_wdata = b.wdata[k];
      nx_wstrb = b.wstrb[k];
      nx_wlast = (k == b.len);
    end else begin
      nx_wvalid = 1'b0;
    end

    nx_bready = chance(bready_percent) || b_single_left > 0;
  endfunction

  function automatic void idle_drive();
    nx_awvalid = 1'b0;
    nx_wvalid = 1'b0;
    nx_bready = 1'b0;
    nx_snp_valid = 1'b0;
    nx_rsp_in_valid = 1'b0;
    nx_dat_in_valid = 1'b0;
    foreach (nx_credit[i]) begin
      nx_credit[i] = 1'b0;
    end
  endfunction

  // TRAFFIC GENERATOR
  // Stream: two-beat bursts to successive lines, with strobe holes in every beat, at
  // one line every gen_interval_milli thousandths of a cycle on average. A
  // fractional interval mixes the two whole gaps around it. Random: bursts of
  // one to eight beats into a few sets, so that sets fill and victims are
  // chosen.

  function automatic bit [51:0] stream_address(int index);
    line_t line;

    // A stride of a page or more also steps the set, so that every set fills
    if (gen_stride_lines == 1) begin
      line = gen_base + line_t'(index);
    end else begin
      line = gen_base + line_t'(index) * line_t'(gen_stride_lines) + line_t'(index % 64);
    end
    return {line, 6'd0};
  endfunction

  function automatic void punch_holes(Burst b, int percent);
    int holes;

    for (int k = 0; k <= b.len; k++) begin
      if (chance(percent)) begin
        holes = 1 + rnd_below(6);
        for (int h = 0; h < holes; h++) begin
          b.wstrb[k][rnd_below(32)] = 1'b0;
        end
      end
    end
  endfunction

  function automatic void stream_burst();
    Burst b;

    b = make_burst(gen_count % gen_ids, stream_address(gen_count), 2);
    punch_holes(b, gen_hole_percent);
    post_burst(b);
    gen_count++;
  endfunction

  function automatic bit [51:0] random_address();
    int    set;
    line_t line;

    set = random_sets[rnd_below(random_sets.size())];
    line = gen_base + line_t'(rnd_below(random_tags)) * 64 + line_t'(set);
    return {line, 6'd0};
  endfunction

  function automatic void random_burst();
    Burst      b;
    int        beats;
    int        size;
    int        burst_type;
    bit [51:0] addr;

    beats = 1 + rnd_below(8);
    addr = random_address() + 52'(rnd_below(2) * 32);
    size = 5;
    burst_type = 1;
    if (chance(random_unsupported_percent)) begin
      case (rnd_below(4))
        0: size = rnd_below(5);
        1: burst_type = chance(50) ? 0 : 2;
        2: addr = addr + 52'(1 + rnd_below(31));
        default: begin
          addr = {addr[51:12], 12'hFC0};
          beats = 3 + rnd_below(4);
        end
      endcase
    end
    b = make_burst(rnd_below(gen_ids), addr, beats, size, burst_type);
    if (chance(50)) begin
      punch_holes(b, 30);
    end
    post_burst(b);
    gen_count++;
  endfunction

  function automatic void generator_tick();
    case (gen_mode)
      1: begin
        if (gen_count < gen_total && cycle * 1000 >= gen_next_milli && aw_pending.size() < 4) begin
          stream_burst();
          gen_next_milli = gen_next_milli + gen_interval_milli;
          if (gen_next_milli < (cycle - 4) * 1000) begin
            gen_next_milli = cycle * 1000;
          end
        end
      end
      2: begin
        if (gen_count < gen_total && aw_pending.size() < 6 && chance(random_post_percent)) begin
          random_burst();
        end
        if (random_snoop_percent > 0 && touched.size() > 0 && chance(random_snoop_percent) && snoop_plans.size() < 4) begin
          plan_snoop(touched[rnd_below(touched.size())], chance(50) ? SNP_FWD : SNP_INV, cycle);
        end
      end
      default: begin
      end
    endcase
  endfunction
