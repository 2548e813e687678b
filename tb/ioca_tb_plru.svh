  // VICTIM CHOICE
  // Each set is replayed in AW order against the plan's replacement rule.
  // Lookup times are not seen at the ports, so a way's pending bit is known
  // only from bounds: the line's last write had its B before the request's
  // line was formed (free), or the line still waits for ownership (pending).
  // Every other way may be either, and a victim is checked against every way
  // the rule gives for some mix of them and for every PLRU value the set may
  // still hold. A set whose order cannot be bounded (a request meeting a live
  // request of its line, an invalidation beside a lookup, a drain) is given
  // up until the next drain or reset.

  line_t          set_line[64][4];
  bit             set_valid[64][4];
  bit [7:0]       set_plru[64];       // PLRU values still possible, one bit each
  bit             set_known[64];
  bit             set_kept[64];       // no write in flight when a drain began
  int             set_busy[64];       // writes without their B
  int             set_inv_open[64];
  longint         set_inv_last[64];
  Fifo #(LineWrite) set_queue[64];
  bit             victim_seen[64];    // by txn
  line_t          victim_line[64];
  longint         plru_epoch = 0;     // writes accepted before this are gone
  bit             draining = 1'b0;
  int             victims_exact = 0;
  int             victims_among = 0;
  int             victims_sent = 0;
  int             empty_takes = 0;
  int             plru_hits = 0;
  int             sets_given_up = 0;

  function automatic int plru_way(bit [2:0] bits);
    return bits[0] ? (bits[2] ? 3 : 2) : (bits[1] ? 1 : 0);
  endfunction

  function automatic bit [2:0] plru_touch(bit [2:0] bits, int way);
    if (way < 2) begin
      bits[0] = 1'b1;
      bits[1] = (way == 0);
    end else begin
      bits[0] = 1'b0;
      bits[2] = (way == 2);
    end
    return bits;
  endfunction

  function automatic bit [7:0] touch_all(bit [7:0] values, int way);
    bit [7:0] next;

    next = '0;
    for (int v = 0; v < 8; v++) begin
      if (values[v]) begin
        next[plru_touch(3'(v), way)] = 1'b1;
      end
    end
    return next;
  endfunction

  function automatic void set_unknown(int set, string why);
    if (set_known[set]) begin
      sets_given_up++;
      trace($sformatf("PLRU set %0d given up: %s", set, why));
    end
    set_known[set] = 1'b0;
  endfunction

  function automatic void plru_reset();
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < 4; w++) begin
        set_valid[s][w] = 1'b0;
      end
      set_plru[s] = 8'h01;
      set_known[s] = 1'b1;
      set_busy[s] = 0;
      set_inv_open[s] = 0;
      set_inv_last[s] = 0;
      set_queue[s].clear();
    end
    foreach (victim_seen[t]) begin
      victim_seen[t] = 1'b0;
    end
    draining = 1'b0;
    plru_epoch = cycle + 1;
  endfunction

  // DRAIN
  // A drain leaves every way invalid and the PLRU bits as they were. A set
  // with no write in flight when the drain starts keeps its PLRU values, and
  // any other is taken up again with every value possible.
  function automatic void plru_drain_start();
    plru_check_settled();
    draining = 1'b1;
    for (int s = 0; s < 64; s++) begin
      set_kept[s] = set_known[s] && set_busy[s] == 0 && set_queue[s].size() == 0;
      set_unknown(s, "drain");
    end
  endfunction

  function automatic void plru_drained();
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < 4; w++) begin
        set_valid[s][w] = 1'b0;
      end
      if (!set_kept[s]) begin
        set_plru[s] = 8'hFF;
      end
      set_known[s] = 1'b1;
      set_busy[s] = 0;
      set_inv_open[s] = 0;
      set_queue[s].clear();
    end
    foreach (victim_seen[t]) begin
      victim_seen[t] = 1'b0;
    end
    draining = 1'b0;
    plru_epoch = cycle;
  endfunction

  // EVENTS FROM THE PORTS

  function automatic void plru_register(LineWrite w);
    LineRec r;
    int     set;

    r = get_line(w.line);
    set = int'(w.line[5:0]);
    w.aw_cycle = cycle;
    w.prev_same = r.last_write;
    r.last_write = w;
    set_busy[set]++;
    set_queue[set].push(w);
  endfunction

  // Called for each W beat; the line's request forms after its last beat
  function automatic void plru_beat(Burst b, int beat);
    bit [51:0] address;
    line_t     line;

    if (!b.supported) begin
      return;
    end
    address = b.addr + 52'(beat * 32);
    if (beat != b.len && !address[5]) begin
      return;
    end
    line = address[51:6];
    foreach (b.pieces[i]) begin
      if (b.pieces[i].line == line) begin
        b.pieces[i].w_cycle = cycle;
      end
    end
    plru_advance(int'(line[5:0]));
  endfunction

  function automatic void plru_burst_done(Burst b);
    int set;

    foreach (b.pieces[i]) begin
      set = int'(b.pieces[i].line[5:0]);
      b.pieces[i].b_cycle = cycle;
      if (b.pieces[i].aw_cycle >= plru_epoch && set_busy[set] > 0) begin
        set_busy[set]--;
      end
    end
  endfunction

  function automatic void plru_victim(line_t line, int txn);
    if (draining) begin
      return;
    end
    victims_sent++;
    victim_seen[txn] = 1'b1;
    victim_line[txn] = line;
  endfunction

  // The first ownership request of a line request closes its lookup. A
  // victim's request goes first with the same txn.
  function automatic void plru_asked(line_t line, int txn);
    int       set;
    LineWrite w;
    bit       bound;

    set = int'(line[5:0]);
    bound = 1'b0;
    for (int i = 0; i < set_queue[set].size(); i++) begin
      w = set_queue[set].at(i);
      if (w.line == line && !w.asked) begin
        if (bound) begin
          set_unknown(set, $sformatf("two requests of line %h wait for their lookup", line));
          break;
        end
        w.asked = 1'b1;
        w.evicted = victim_seen[txn];
        w.victim = victim_line[txn];
        bound = 1'b1;
      end
    end
    if (!bound && victim_seen[txn] && set_known[set]) begin
      fail($sformatf("line %h left with txn %0d ahead of a request for line %h, which hits in the set",
                     victim_line[txn], txn, line));
      set_unknown(set, "victim for a hit");
    end
    victim_seen[txn] = 1'b0;
    plru_advance(set);
  endfunction

  function automatic void plru_snoop_sent(line_t line, int op);
    int set;

    if (op != SNP_INV) begin
      return;
    end
    set = int'(line[5:0]);
    set_inv_open[set]++;
    if (set_busy[set] > 0 || set_queue[set].size() > 0) begin
      set_unknown(set, "invalidation beside a lookup");
    end
  endfunction

  // An invalidation of a quiet set empties the line's way
  function automatic void plru_snoop_answered(line_t line, int op);
    int set;

    if (op != SNP_INV) begin
      return;
    end
    set = int'(line[5:0]);
    if (set_inv_open[set] > 0) begin
      set_inv_open[set]--;
    end
    set_inv_last[set] = cycle;
    if (set_busy[set] > 0 || set_queue[set].size() > 0) begin
      set_unknown(set, "invalidation beside a lookup");
    end
    for (int w = 0; w < 4; w++) begin
      if (set_valid[set][w] && set_line[set][w] == line) begin
        set_valid[set][w] = 1'b0;
      end
    end
  endfunction

  // REPLAY OF A SET

  function automatic bit committed_by(LineWrite z, longint at);
    return (z.b_cycle != 0 && z.b_cycle <= at) || (z.aw_cycle < plru_epoch && plru_epoch <= at);
  endfunction

  // 0 free, 1 either, 2 pending, for the way that holds line at the lookup of w
  function automatic int pending_state(line_t line, LineWrite w, longint lower);
    LineWrite z;
    LineRec   r;

    r = lines[line];
    z = r.last_write;
    while (z != null && z.seq >= w.seq) begin
      z = z.prev_same;
    end
    if (z == null || committed_by(z, lower)) begin
      return 0;
    end
    if (r.last_write.seq < w.seq && r.own_txn >= 0) begin
      return 2;
    end
    return 1;
  endfunction

  function automatic void take_miss(int set, LineWrite w, longint lower);
    int       empty_way;
    int       way;
    int       state[4];
    bit [3:0] sure;
    bit [3:0] either;
    bit [3:0] pending;
    bit [3:0] candidates;
    bit [3:0] allowed;
    bit [7:0] consistent;
    int       choice;

    empty_way = -1;
    for (int v = 3; v >= 0; v--) begin
      if (!set_valid[set][v]) begin
        empty_way = v;
      end
    end

    // an invalid way is taken first, and nothing leaves
    if (empty_way >= 0) begin
      if (w.evicted) begin
        fail($sformatf("miss of line %h sent line %h out while way %0d of set %0d was empty",
                       w.line, w.victim, empty_way, set));
        set_unknown(set, "victim beside an empty way");
        return;
      end
      set_line[set][empty_way] = w.line;
      set_valid[set][empty_way] = 1'b1;
      set_plru[set] = touch_all(set_plru[set], empty_way);
      empty_takes++;
      return;
    end
    if (!w.evicted) begin
      fail($sformatf("miss of line %h sent no victim out of full set %0d", w.line, set));
      set_unknown(set, "no victim");
      return;
    end
    way = -1;
    for (int v = 0; v < 4; v++) begin
      if (set_line[set][v] == w.victim) begin
        way = v;
      end
    end
    if (way < 0) begin
      fail($sformatf("miss of line %h sent line %h out, which set %0d does not hold (%h %h %h %h)",
                     w.line, w.victim, set, set_line[set][0], set_line[set][1], set_line[set][2], set_line[set][3]));
      set_unknown(set, "victim not held");
      return;
    end

    // every mix of the ways that may be pending, against every PLRU value left
    sure = '0;
    either = '0;
    for (int v = 0; v < 4; v++) begin
      state[v] = pending_state(set_line[set][v], w, lower);
      sure[v] = (state[v] == 2);
      either[v] = (state[v] == 1);
    end
    allowed = '0;
    consistent = '0;
    for (int mix = 0; mix < 16; mix++) begin
      if ((4'(mix) & ~either) != 0) begin
        continue;
      end
      pending = sure | 4'(mix);
      candidates = ~pending;
      if (candidates == 0) begin
        continue;
      end
      for (int p = 0; p < 8; p++) begin
        if (!set_plru[set][p]) begin
          continue;
        end
        choice = plru_way(3'(p));
        if (!candidates[choice]) begin
          for (int v = 3; v >= 0; v--) begin
            if (candidates[v]) begin
              choice = v;
            end
          end
        end
        allowed[choice] = 1'b1;
        if (choice == way) begin
          consistent[p] = 1'b1;
        end
      end
    end
    if (!allowed[way]) begin
      fail($sformatf("miss of line %h took way %0d (line %h) of set %0d; the replacement rule allows ways %b (PLRU values %b, pending %b, maybe pending %b)",
                     w.line, way, w.victim, set, allowed, set_plru[set], sure, either));
      set_unknown(set, "victim against the rule");
      return;
    end
    if (allowed == (4'b1 << way)) begin
      victims_exact++;
    end else begin
      victims_among++;
    end
    set_line[set][way] = w.line;
    set_plru[set] = touch_all(consistent, way);
  endfunction

  function automatic void plru_advance(int set);
    LineWrite w;
    longint   lower;
    int       hit_way;

    while (set_queue[set].size() > 0) begin
      w = set_queue[set].front();
      if (!set_known[set]) begin
        void'(set_queue[set].pop());
        continue;
      end
      if (w.w_cycle == 0) begin
        return;
      end
      lower = w.w_cycle > w.aw_cycle ? w.w_cycle : w.aw_cycle;

      // the previous write of the line must have committed, or this one may wait and replay
      if (w.prev_same != null && !committed_by(w.prev_same, lower)) begin
        set_unknown(set, $sformatf("line %h may meet a live request of its own", w.line));
        continue;
      end
      if (set_inv_open[set] > 0 || set_inv_last[set] >= lower) begin
        set_unknown(set, "invalidation beside a lookup");
        continue;
      end

      hit_way = -1;
      for (int v = 0; v < 4; v++) begin
        if (set_valid[set][v] && set_line[set][v] == w.line) begin
          hit_way = v;
        end
      end
      if (hit_way >= 0) begin
        if (w.asked && w.evicted) begin
          fail($sformatf("line %h left ahead of a request for line %h, which hits in way %0d of set %0d",
                         w.victim, w.line, hit_way, set));
          set_unknown(set, "victim for a hit");
          continue;
        end
        set_plru[set] = touch_all(set_plru[set], hit_way);
        plru_hits++;
        void'(set_queue[set].pop());
        continue;
      end
      if (!w.asked) begin
        return;
      end
      take_miss(set, w, lower);
      void'(set_queue[set].pop());
    end
  endfunction

  // A miss that never asked for ownership leaves its set waiting
  function automatic void plru_check_settled();
    LineWrite w;

    for (int s = 0; s < 64; s++) begin
      if (set_known[s] && set_queue[s].size() > 0) begin
        w = set_queue[s].front();
        if (w.b_cycle != 0) begin
          fail($sformatf("line %h of set %0d merged as a miss of the set model with no ownership request", w.line, s));
        end
      end
    end
  endfunction

  // Runs without same-line writes or invalidations check every victim
  function automatic void require_victims_checked();
    if (victims_exact == 0 || victims_exact + victims_among != victims_sent) begin
      fail($sformatf("%0d victims left the agent, %0d checked exactly and %0d against two or more ways",
                     victims_sent, victims_exact, victims_among));
    end
  endfunction

  function automatic void plru_summary();
    $display("victims %0d: %0d checked exactly, %0d against two or more ways; %0d empty ways taken, %0d hits; %0d sets given up",
             victims_sent, victims_exact, victims_among, empty_takes, plru_hits, sets_given_up);
  endfunction
