  // APB MASTER
  // Signals change at the falling edge of apb_clk and are sampled at the
  // rising edge. A transfer that apb_rst_n cuts short ends at once, as it
  // would in a master that shares the reset.

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr, output bit aborted);
    int waits;

    rdata = '0;
    slverr = 1'b0;
    aborted = 1'b0;
    @(negedge apb_clk);
    if (apb_rst_n !== 1'b1) begin
      aborted = 1'b1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    if (write && addr == REG_CTRL) begin
      itom_off_pending = 1'b1;
      itom_off_pending_value = wdata[2];
    end
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_rst_n !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
          fail($sformatf("APB %s of %h completed with unknown data or PSLVERR", write ? "write" : "read", addr));
        end
        rdata = apb_prdata;
        slverr = apb_pslverr;
        if (write && addr == REG_CTRL) begin
          itom_off_written(wdata[2], slverr === 1'b1);
        end
        break;
      end
      if (apb_pready !== 1'b0) begin
        fail("apb_pready unknown during a transfer");
      end
      waits++;
      if (waits > 1000) begin
        fail($sformatf("APB %s of %h not completed after 1000 cycles", write ? "write" : "read", addr));
        aborted = 1'b1;
        break;
      end
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!aborted) begin
      trace($sformatf("APB write=%0d addr=%h data=%h err=%0d", write, addr, write ? wdata : rdata, slverr));
    end
  endtask

  // ITOM_OFF MODEL
  // A write that ends with PSLVERR changes nothing. One cut short by an APB
  // reset may or may not have executed, so it stays pending until the next
  // CTRL write completes.

  function automatic void itom_off_written(bit value, bit slverr);
    itom_off_pending = 1'b0;
    if (slverr) begin
      return;
    end
    itom_off_end.push_back(cycle);
    itom_off_value.push_back(value);
    if (value != itom_off_on) begin
      itom_off_changes++;
    end
    itom_off_on = value;
  endfunction

  function automatic void itom_off_reset();
    itom_off_end.delete();
    itom_off_value.delete();
    itom_off_end.push_back(cycle);
    itom_off_value.push_back(1'b0);
    itom_off_on = 1'b0;
  endfunction

  // Values the bit may have had from cycle from on: bit 1 for set, bit 0 for
  // clear. A change whose PREADY came in that cycle or later may not have
  // executed yet.
  function automatic bit [1:0] itom_off_values(longint from);
    bit [1:0] seen;
    bit       previous;

    seen = '0;
    previous = 1'b0;
    foreach (itom_off_end[i]) begin
      if (itom_off_end[i] >= from) begin
        seen[previous] = 1'b1;
        seen[itom_off_value[i]] = 1'b1;
      end
      previous = itom_off_value[i];
    end
    seen[previous] = 1'b1;
    if (itom_off_pending) begin
      seen[itom_off_pending_value] = 1'b1;
    end
    return seen;
  endfunction

  function automatic bit [31:0] ctrl_word(bit drain, bit mbist_start_bit = 1'b0);
    return {29'd0, itom_off_on, mbist_start_bit, drain};
  endfunction

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data, output bit slverr);
    bit aborted;

    apb_access(1'b0, addr, '0, data, slverr, aborted);
    if (aborted) begin
      fail($sformatf("APB read of %h cut short", addr));
    end
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data, output bit slverr);
    bit [31:0] unused;
    bit        aborted;

    apb_access(1'b1, addr, data, unused, slverr, aborted);
    if (aborted) begin
      fail($sformatf("APB write of %h cut short", addr));
    end
  endtask

  task automatic expect_read(input bit [11:0] addr, input bit [31:0] want, input bit [31:0] mask,
                             input bit want_err, input string what);
    bit [31:0] data;
    bit        slverr;

    reg_read(addr, data, slverr);
    if (slverr != want_err) begin
      fail($sformatf("%s: read of %h gave PSLVERR %0d, expected %0d", what, addr, slverr, want_err));
    end
    if ((data & mask) != (want & mask)) begin
      fail($sformatf("%s: read of %h gave %h, expected %h under mask %h", what, addr, data, want, mask));
    end
  endtask

  task automatic expect_write(input bit [11:0] addr, input bit [31:0] data, input bit want_err, input string what);
    bit slverr;

    reg_write(addr, data, slverr);
    if (slverr != want_err) begin
      fail($sformatf("%s: write of %h gave PSLVERR %0d, expected %0d", what, addr, slverr, want_err));
    end
  endtask

  // The design may act on CTRL at any time before the write completes, so
  // DRAIN is expected from the end of a write that sets it and from the start
  // of one that clears it.
  task automatic set_ctrl(input bit drain, input bit mbist_start_bit = 1'b0);
    if (drain) begin
      plru_drain_start();
    end
    if (!drain) begin
      drain_on = 1'b0;
    end
    expect_write(REG_CTRL, ctrl_word(drain, mbist_start_bit), 1'b0, "CTRL");
    drain_on = drain;
  endtask

  // CTRL.ITOM_OFF keeps DRAIN as it is, and is read back
  task automatic set_itom_off(input bit value);
    expect_write(REG_CTRL, {29'd0, value, 1'b0, drain_on}, 1'b0, "CTRL.ITOM_OFF");
    expect_read(REG_CTRL, ctrl_word(drain_on), 32'h7, 1'b0, "CTRL after an ITOM_OFF write");
  endtask

  task automatic read_status(output bit [31:0] status);
    bit slverr;

    reg_read(REG_STATUS, status, slverr);
    if (slverr) begin
      fail("STATUS read gave PSLVERR");
    end
    if (status[0] != (fab_link_up === 1'b1)) begin
      fail($sformatf("STATUS.LINK_UP %0d while fab_link_up is %b", status[0], fab_link_up));
    end
  endtask

  // COUNTERS
  // Mid-run, a counter lies between what the ports had shown when the read
  // began and what they could have shown when it ended.

  function automatic longint counter_now(int which, bit upper);
    case (which)
      0: return exp_lines + (upper ? lines_unacked : 0);
      1: return exp_snoops + (upper ? snoops.size() : 0);
      2: return exp_writebacks;
      default: return exp_errors + (upper ? errors_unacked : 0);
    endcase
  endfunction

  task automatic check_counter_range(input int which);
    bit [11:0] addr[4];
    string     name[4];
    bit [31:0] data;
    bit        slverr;
    longint    low;
    longint    high;

    addr = '{REG_CNT_LINES, REG_CNT_SNOOPS, REG_CNT_WRITEBACKS, REG_CNT_ERRORS};
    name = '{"CNT_LINES", "CNT_SNOOPS", "CNT_WRITEBACKS", "CNT_ERRORS"};
    low = counter_now(which, 1'b0);
    reg_read(addr[which], data, slverr);
    high = counter_now(which, 1'b1);
    if (slverr) begin
      fail($sformatf("%s read gave PSLVERR", name[which]));
    end
    if (longint'(data) < low || longint'(data) > high) begin
      fail($sformatf("%s is %0d, expected %0d to %0d", name[which], data, low, high));
    end
  endtask

  task automatic check_counters_running();
    for (int which = 0; which < 4; which++) begin
      check_counter_range(which);
    end
  endtask

  task automatic check_counters_exact();
    expect_read(REG_CNT_LINES, 32'(exp_lines), '1, 1'b0, "CNT_LINES");
    expect_read(REG_CNT_SNOOPS, 32'(exp_snoops), '1, 1'b0, "CNT_SNOOPS");
    expect_read(REG_CNT_WRITEBACKS, 32'(exp_writebacks), '1, 1'b0, "CNT_WRITEBACKS");
    expect_read(REG_CNT_ERRORS, 32'(exp_errors), '1, 1'b0, "CNT_ERRORS");
  endtask
