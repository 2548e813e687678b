`timescale 1ns / 1ps

module apb_regs_tb;
  import ioca_pkg::*;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic main_rst_n;
  logic apb_rst_n_sync;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic [31:0] pwdata = 32'd0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic       ctrl_drain;
  logic       mbist_start;
  logic       stat_link_up = 1'b0;
  logic       stat_drained = 1'b0;
  logic       mbist_busy = 1'b0;
  logic       mbist_done = 1'b0;
  logic       mbist_fail = 1'b0;
  logic [3:0] mbist_fail_macro = 4'd0;
  logic       ev_line_merged = 1'b0;
  logic       ev_snoop = 1'b0;
  logic       ev_writeback = 1'b0;
  logic       ev_axi_error = 1'b0;

  int errors = 0;
  int start_pulses = 0;

  localparam realtime MAIN_PERIOD = 1.111;

  always #(MAIN_PERIOD / 2) clk = ~clk;
  always #5 apb_clk = ~apb_clk;

  reset_sync u_main_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (main_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (1'b0),
    .rst_n_out (apb_rst_n_sync)
  );

  apb_regs u_dut (
    .apb_clk          (apb_clk),
    .scan_en          (1'b0),
    .apb_rst_n_sync   (apb_rst_n_sync),
    .apb_psel         (psel),
    .apb_penable      (penable),
    .apb_pwrite       (pwrite),
    .apb_paddr        (paddr),
    .apb_pwdata       (pwdata),
    .apb_prdata       (prdata),
    .apb_pready       (pready),
    .apb_pslverr      (pslverr),
    .clk              (clk),
    .main_rst         (~main_rst_n),
    .ctrl_drain       (ctrl_drain),
    .mbist_start      (mbist_start),
    .stat_link_up     (stat_link_up),
    .stat_drained     (stat_drained),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_fail_macro (mbist_fail_macro),
    .ev_line_merged   (ev_line_merged),
    .ev_snoop         (ev_snoop),
    .ev_writeback     (ev_writeback),
    .ev_axi_error     (ev_axi_error)
  );

  realtime last_start = 0.0;

  always @(posedge clk) begin
    if (mbist_start) begin
      start_pulses++;
      last_start = $realtime;
    end
  end

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("ERROR %0t: %s", $time, message);
      errors++;
    end
  endtask

  // APB MASTER
  // Drives on the falling edge and gives up, as a master in reset does, when
  // apb_rst_n falls.
  typedef struct {
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    bit          aborted;
  } result_t;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output result_t result);
    result.rdata = 32'd0;
    result.slverr = 1'b0;
    result.waits = 0;
    result.aborted = 1'b0;
    @(negedge apb_clk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge apb_clk);
    penable = 1'b1;
    while (!pready) begin
      @(negedge apb_clk);
      result.waits++;
      if (!apb_rst_n) begin
        result.aborted = 1'b1;
        break;
      end
      if (result.waits > 100) begin
        $fatal(1, "APB transfer to %h hung", address);
      end
    end
    result.rdata = prdata;
    result.slverr = pslverr;
    @(negedge apb_clk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value, logic slverr, string name);
    result_t result;

    apb_access(1'b0, address, 32'd0, result);
    check(result.slverr == slverr, $sformatf("%s: PSLVERR %b", name, result.slverr));
    check(result.rdata == value, $sformatf("%s: read %h, expected %h", name, result.rdata, value));
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] value, logic slverr, string name);
    result_t result;

    apb_access(1'b1, address, value, result);
    check(result.slverr == slverr, $sformatf("%s: PSLVERR %b", name, result.slverr));
  endtask

  // MAIN DOMAIN STIMULUS
  task automatic pulse_events(int lines, int snoops, int writebacks, int axi_errors);
    int most;

    most = lines;
    most = (snoops > most) ? snoops : most;
    most = (writebacks > most) ? writebacks : most;
    most = (axi_errors > most) ? axi_errors : most;
    for (int index = 0; index < most; index++) begin
      @(negedge clk);
      ev_line_merged = index < lines;
      ev_snoop = index < snoops;
      ev_writeback = index < writebacks;
      ev_axi_error = index < axi_errors;
    end
    @(negedge clk);
    ev_line_merged = 1'b0;
    ev_snoop = 1'b0;
    ev_writeback = 1'b0;
    ev_axi_error = 1'b0;
  endtask

  task automatic main_reset(realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // REGISTER MAP
  task automatic register_map();
    result_t result;
    int pulses;

    expect_read(REG_ID, ID_VALUE, 1'b0, "ID");
    expect_write(REG_ID, 32'h1234_5678, 1'b0, "ID write");
    expect_read(REG_ID, ID_VALUE, 1'b0, "ID after write");
    expect_read(12'h00C, 32'd0, 1'b1, "unmapped 0x00C");
    expect_write(12'h020, 32'hFFFF_FFFF, 1'b1, "unmapped write 0x020");
    expect_read(12'h005, 32'd0, 1'b1, "unaligned 0x005");
    expect_read(12'hFFC, 32'd0, 1'b1, "unmapped 0xFFC");

    expect_read(REG_CTRL, 32'd0, 1'b0, "CTRL at reset");
    expect_write(REG_CTRL, 32'd1, 1'b0, "CTRL drain");
    check(ctrl_drain, "ctrl_drain not set");
    expect_read(REG_CTRL, 32'd1, 1'b0, "CTRL after drain");

    // MBIST_START needs DRAINED and reads 0
    pulses = start_pulses;
    expect_write(REG_CTRL, 32'd3, 1'b0, "CTRL start while not drained");
    repeat (4) @(negedge clk);
    check(start_pulses == pulses, "mbist_start while not drained");
    expect_read(REG_CTRL, 32'd1, 1'b0, "CTRL after ignored start");
    stat_drained = 1'b1;
    expect_write(REG_CTRL, 32'd2, 1'b0, "CTRL start while drained");
    repeat (4) @(negedge clk);
    check(start_pulses == pulses + 1, $sformatf("%0d mbist_start pulses, expected one", start_pulses - pulses));
    check(!ctrl_drain, "ctrl_drain not cleared");
    expect_read(REG_CTRL, 32'd0, 1'b0, "CTRL after start");

    // STATUS
    stat_link_up = 1'b1;
    stat_drained = 1'b0;
    mbist_busy = 1'b1;
    mbist_done = 1'b0;
    mbist_fail = 1'b1;
    mbist_fail_macro = 4'hA;
    expect_read(REG_STATUS, 32'h0000_0A15, 1'b0, "STATUS");
    stat_link_up = 1'b0;
    stat_drained = 1'b1;
    mbist_busy = 1'b0;
    mbist_done = 1'b1;
    mbist_fail = 1'b0;
    mbist_fail_macro = 4'h3;
    expect_read(REG_STATUS, 32'h0000_030A, 1'b0, "STATUS second pattern");
    expect_write(REG_STATUS, 32'hFFFF_FFFF, 1'b0, "STATUS write");

    // COUNTERS
    pulse_events(5, 3, 2, 7);
    expect_read(REG_CNT_LINES, 32'd5, 1'b0, "CNT_LINES");
    expect_read(REG_CNT_SNOOPS, 32'd3, 1'b0, "CNT_SNOOPS");
    expect_read(REG_CNT_WRITEBACKS, 32'd2, 1'b0, "CNT_WRITEBACKS");
    expect_read(REG_CNT_ERRORS, 32'd7, 1'b0, "CNT_ERRORS");
    expect_write(REG_CNT_LINES, 32'd0, 1'b0, "CNT_LINES write");
    expect_read(REG_CNT_LINES, 32'd5, 1'b0, "CNT_LINES after write");

    apb_access(1'b0, REG_STATUS, 32'd0, result);
    $display("FIGURE apb_main_read_wait_states %0d", result.waits);
    apb_access(1'b0, REG_ID, 32'd0, result);
    $display("FIGURE apb_local_read_wait_states %0d", result.waits);
  endtask

  // MAIN RESET ALONE
  task automatic main_reset_idle();
    result_t result;

    expect_write(REG_CTRL, 32'd1, 1'b0, "CTRL before main reset");
    rst_n = 1'b0;
    repeat (3) @(negedge apb_clk);
    expect_read(REG_ID, ID_VALUE, 1'b0, "ID in main reset");
    apb_access(1'b0, REG_CTRL, 32'd0, result);
    check(result.slverr && result.waits < 10, $sformatf("CTRL read in main reset: PSLVERR %b after %0d waits", result.slverr, result.waits));
    apb_access(1'b1, REG_CTRL, 32'd1, result);
    check(result.slverr, "CTRL write in main reset without PSLVERR");
    pulse_events(2, 2, 2, 2);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check(!ctrl_drain, "write in main reset took effect");
    expect_read(REG_CNT_SNOOPS, 32'd0, 1'b0, "counter after main reset");
  endtask

  // The first transfer starts at the first APB edge after rst_n rises, for
  // several phases of the two clocks.
  task automatic main_reset_then_access();
    for (int phase = 0; phase < 20; phase++) begin
      @(negedge apb_clk);
      #(0.5 * phase);
      rst_n = 1'b0;
      #3;
      rst_n = 1'b1;
      expect_read(REG_CTRL, 32'd0, 1'b0, $sformatf("first access after main reset, phase %0d", phase));
    end
  endtask

  // A write of DRAIN and MBIST_START meets a main reset at many points of its
  // handshake. A transfer that ends with PSLVERR must leave no trace, and no
  // start may appear once the reset is over.
  task automatic main_reset_in_transfer(realtime length);
    for (int delay = 0; delay < 60; delay++) begin
      result_t result;
      int pulses_after;

      stat_drained = 1'b1;
      fork
        apb_access(1'b1, REG_CTRL, 32'd3, result);
        begin
          @(negedge apb_clk);
          #(0.7 * delay);
          main_reset(length);
        end
      join
      pulses_after = start_pulses;
      repeat (30) @(negedge clk);
      check(start_pulses == pulses_after, $sformatf("mbist_start after main reset (delay %0d)", delay));
      if (result.slverr) begin
        check(!ctrl_drain, $sformatf("write with PSLVERR took effect (delay %0d, length %0t)", delay, length));
      end
      expect_write(REG_CTRL, 32'd0, 1'b0, $sformatf("CTRL clear after main reset (delay %0d)", delay));
    end
  endtask

  // APB RESET ALONE
  task automatic apb_reset_in_transfer();
    for (int delay = 0; delay < 40; delay++) begin
      result_t result;
      int pulses_after;

      stat_drained = 1'b0;
      expect_write(REG_CTRL, 32'd1, 1'b0, "CTRL before APB reset");
      fork
        apb_access(1'b0, REG_STATUS, 32'd0, result);
        begin
          @(negedge apb_clk);
          #(0.9 * delay);
          apb_rst_n = 1'b0;
        end
      join
      if (apb_rst_n) begin
        @(posedge apb_clk);
        apb_rst_n = 1'b0;
      end
      pulse_events(3, 0, 0, 0);
      repeat (2) @(negedge apb_clk);
      pulses_after = start_pulses;
      apb_rst_n = 1'b1;
      // first transfer right after the release
      expect_read(REG_CTRL, 32'd1, 1'b0, $sformatf("CTRL after APB reset (delay %0d)", delay));
      check(ctrl_drain, "APB reset cleared ctrl_drain");
      check(start_pulses == pulses_after, "mbist_start after APB reset");
    end
    expect_read(REG_CNT_LINES, 32'd120, 1'b0, "events counted through APB resets");
  endtask


  // RANDOM RESETS
  // Each round runs one transfer and, at a random point of it, a main reset
  // or an APB reset of random length. A transfer ended with PSLVERR must
  // leave no trace, read data must be a whole register value, and no start
  // may come out once a reset has reached the main side (four main cycles,
  // which covers the synchronizer and the start register).
  task automatic random_resets(int rounds);
    for (int round = 0; round < rounds; round++) begin
      result_t result;
      int      kind;
      int      operation;
      realtime delay;
      realtime length;
      realtime reset_time;
      int      lines;

      kind = $urandom_range(2);
      operation = $urandom_range(2);
      delay = $urandom_range(600) / 10.0;
      length = (kind == 2) ? 10.0 + $urandom_range(500) / 10.0 : 0.5 + $urandom_range(800) / 10.0;
      stat_drained = 1'b1;
      expect_write(REG_CTRL, 32'd0, 1'b0, "CTRL clear before round");
      pulse_events(1, 0, 0, 0);
      apb_access(1'b0, REG_CNT_LINES, 32'd0, result);
      lines = result.rdata;
      reset_time = 0.0;

      fork
        begin
          case (operation)
            0: apb_access(1'b1, REG_CTRL, 32'd3, result);
            1: apb_access(1'b0, REG_CNT_LINES, 32'd0, result);
            default: apb_access(1'b0, REG_ID, 32'd0, result);
          endcase
        end
        begin
          @(negedge apb_clk);
          #(delay);
          reset_time = $realtime;
          if (kind == 1) begin
            main_reset(length);
          end else if (kind == 2) begin
            apb_rst_n = 1'b0;
            #(length);
          end
        end
      join
      if (kind == 2) begin
        apb_rst_n = 1'b1;
      end
      repeat (40) @(negedge clk);

      if (result.aborted) begin
        check(kind == 2, "transfer aborted without an APB reset");
      end else if (operation == 0 && result.slverr) begin
        check(kind == 1 && !ctrl_drain, $sformatf("round %0d: write ended with PSLVERR but took effect", round));
      end else if (operation == 1) begin
        check(result.rdata == 32'(lines) || result.rdata == 32'd0,
              $sformatf("round %0d: CNT_LINES read %h, expected %h or 0", round, result.rdata, lines));
        check(!result.slverr || result.rdata == 32'd0, "read with PSLVERR returned data");
      end else if (operation == 2) begin
        check(result.rdata == ID_VALUE && !result.slverr, "ID read around a reset");
      end
      if (kind != 0 && reset_time > 0.0) begin
        check(last_start < reset_time + 4 * MAIN_PERIOD || !result.slverr && !result.aborted && kind == 1,
              $sformatf("round %0d: mbist_start at %0t after a reset began at %0t (reset %0d, transfer %0d, PSLVERR %b, aborted %b)",
                        round, last_start, reset_time, kind, operation, result.slverr, result.aborted));
      end
    end
  endtask

  initial begin
    repeat (3) @(negedge apb_clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (3) @(negedge apb_clk);

    register_map();
    main_reset_idle();
    main_reset_then_access();
    main_reset_in_transfer(40.0);
    main_reset_in_transfer(2.0);
    apb_reset_in_transfer();
    random_resets(400);

    if (errors == 0) begin
      $display("PASS apb_regs_tb");
    end else begin
      $fatal(1, "FAIL apb_regs_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
