  // MEMORY AND EXPECTED LINES
  // Every line's contents is its value at the home plus the writes accepted
  // on AXI, applied in AW order. Each observation of the line (snoop data, a
  // write-back, the final memory) must equal some prefix of those writes, no
  // shorter than the writes already known to be visible.

  function automatic line_data_t mem_read(line_t line);
    if (mem.exists(line)) begin
      return mem[line];
    end
    return initial_line(line);
  endfunction

  function automatic LineRec get_line(line_t line);
    LineRec r;

    if (lines.exists(line)) begin
      return lines[line];
    end
    r = new(line);
    r.base = mem_read(line);
    lines[line] = r;
    touched.push_back(line);
    return r;
  endfunction

  function automatic int others_in_set(LineRec r);
    return set_aw_count[r.line[5:0]] - r.aw_count;
  endfunction

  // A line may be on its way out once a later request to its set could have
  // chosen it as victim, or while the agent drains.
  function automatic bit leaving_possible(LineRec r);
    return drain_on || others_in_set(r) > r.others_at_entry;
  endfunction

  function automatic void register_write(LineWrite w);
    LineRec r;

    r = get_line(w.line);
    w.seq = write_seq;
    write_seq++;
    if (!r.resident) begin
      r.resident = 1'b1;
      r.others_at_entry = others_in_set(r);
    end
    r.writes.push_back(w);
    id_writes[w.id].push(w);
    plru_register(w);
    r.aw_count++;
    set_aw_count[w.line[5:0]]++;
    r.unacked++;
    if (w.mask == '1) begin
      r.unacked_full++;
    end
  endfunction

  // Writes become visible in AW order per line and per ID
  function automatic void make_visible(LineWrite w);
    LineWrite work[$];
    LineWrite x;
    LineWrite y;
    LineWrite z;
    LineRec   r;

    work.push_back(w);
    while (work.size() > 0) begin
      x = work.pop_front();
      if (!x.visible) begin
        r = lines[x.line];
        while (r.writes.size() > 0 && r.writes[0].seq <= x.seq) begin
          y = r.writes.pop_front();
          r.base = apply_write(r.base, y);
          r.shown++;
          y.visible = 1'b1;
          while (id_writes[y.id].size() > 0 && id_writes[y.id].front().seq <= y.seq) begin
            z = id_writes[y.id].pop();
            if (!z.visible) begin
              work.push_back(z);
            end
          end
        end
      end
    end
  endfunction

  // Shortest prefix of the line's writes that gives value on the bytes of
  // mask, or -1
  function automatic int match_prefix(LineRec r, line_data_t value, bit [63:0] mask);
    line_data_t current;
    line_data_t bits;

    bits = spread_mask(mask);
    current = r.base;
    if (((current ^ value) & bits) == '0) begin
      return 0;
    end
    for (int k = 0; k < r.writes.size(); k++) begin
      current = apply_write(current, r.writes[k]);
      if (((current ^ value) & bits) == '0) begin
        return k + 1;
      end
    end
    return -1;
  endfunction

  function automatic line_data_t full_value(LineRec r);
    line_data_t current;

    current = r.base;
    foreach (r.writes[k]) begin
      current = apply_write(current, r.writes[k]);
    end
    return current;
  endfunction

  function automatic string first_difference(line_data_t got, line_data_t want);
    for (int b = 0; b < 64; b++) begin
      if (got[b*8 +: 8] != want[b*8 +: 8]) begin
        return $sformatf("byte %0d is %02h, expected %02h at the latest write", b, got[b*8 +: 8], want[b*8 +: 8]);
      end
    end
    return "no difference";
  endfunction

  // Check an observed copy of a line and make the writes it shows visible
  function automatic void observe(LineRec r, line_data_t value, string what);
    int k;

    k = match_prefix(r, value, '1);
    if (k < 0) begin
      fail($sformatf("%s of line %h matches no state of its writes (%0d pending, %s)",
                     what, r.line, r.writes.size(), first_difference(value, full_value(r))));
      return;
    end
    if (k > 0) begin
      make_visible(r.writes[k-1]);
    end
  endfunction

  function automatic line_data_t merge_bytes(line_data_t old, line_data_t value, bit [63:0] be);
    line_data_t bits;

    bits = spread_mask(be);
    return (old & ~bits) | (value & bits);
  endfunction

  // Drop everything the agent held. The home's memory is then the only copy.
  function automatic void rebaseline();
    LineRec r;

    foreach (lines[l]) begin
      r = lines[l];
      r.base = mem_read(l);
      r.writes.delete();
      r.unacked = 0;
      r.unacked_full = 0;
      r.resident = 1'b0;
    end
    foreach (id_writes[i]) begin
      id_writes[i].clear();
    end
  endfunction

  function automatic void check_memory();
    LineRec r;
    int     checked;

    checked = 0;
    foreach (lines[l]) begin
      r = lines[l];
      if (r.writes.size() != 0) begin
        fail($sformatf("line %h still has %0d writes not shown visible at the end", l, r.writes.size()));
      end
      if (mem_read(l) != full_value(r)) begin
        fail($sformatf("memory of line %h after drain: %s", l, first_difference(mem_read(l), full_value(r))));
      end
      checked++;
    end
    $display("memory image: %0d lines checked", checked);
  endfunction

  function automatic void trace_memory();
    if (trace_on) begin
      foreach (lines[l]) begin
        trace($sformatf("MEM line=%h data=%h", l, mem_read(l)));
      end
    end
  endfunction
