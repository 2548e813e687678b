`timescale 1ns / 1ps

module sram_tb;

  logic clk = 1'b0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  // SINGLE-PORT WRAPPER UNDER TEST
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;
  logic [127:0] rdata;

  // REGISTER FILE UNDER TEST
  logic        rf_we;
  logic [5:0]  rf_waddr;
  logic [63:0] rf_wdata;
  logic        rf_re;
  logic [5:0]  rf_raddr;
  logic [63:0] rf_rdata;

  // MBIST PORT, SHARED
  logic       bist_sel;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_check;
  logic       bist_expect;
  logic       err_sp;
  logic       err_rf;

  sram_256x128 u_line (
    .clk         (clk),
    .scan_en     (1'b0),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .rdata       (rdata),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_err    (err_sp)
  );

  sram_rf_64x64 u_beats (
    .clk         (clk),
    .scan_en     (1'b0),
    .we          (rf_we),
    .waddr       (rf_waddr),
    .wdata       (rf_wdata),
    .re          (rf_re),
    .raddr       (rf_raddr),
    .rdata       (rf_rdata),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_err    (err_rf)
  );

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("ERROR %0t: %s", $time, message);
      errors++;
    end
  endtask

  task automatic idle();
    ce = 1'b0;
    we = 1'b0;
    rf_we = 1'b0;
    rf_re = 1'b0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_check = 1'b0;
  endtask

  // MISSION ACCESSES
  logic [127:0] line_words [8];
  logic [63:0]  beat_words [8];

  task automatic mission();
    for (int index = 0; index < 8; index++) begin
      line_words[index] = {$urandom, $urandom, $urandom, $urandom};
      beat_words[index] = {$urandom, $urandom};
    end

    // writes, with the register file reading one word behind its writes
    for (int index = 0; index < 8; index++) begin
      @(negedge clk);
      ce = 1'b1;
      we = 1'b1;
      addr = 8'(index * 31);
      wdata = line_words[index];
      rf_we = 1'b1;
      rf_waddr = 6'(index * 7);
      rf_wdata = beat_words[index];
      rf_re = 1'b0;
    end
    @(negedge clk);
    idle();

    // reads, checked in the next cycle
    for (int index = 0; index < 8; index++) begin
      @(negedge clk);
      ce = 1'b1;
      we = 1'b0;
      addr = 8'(index * 31);
      rf_re = 1'b1;
      rf_raddr = 6'(index * 7);
      @(negedge clk);
      idle();
      check(rdata == line_words[index], $sformatf("line word %0d read %h", index, rdata));
      check(rf_rdata == beat_words[index], $sformatf("beat word %0d read %h", index, rf_rdata));
    end

    // the register file reads one word while it writes another
    @(negedge clk);
    rf_we = 1'b1;
    rf_waddr = 6'd63;
    rf_wdata = 64'h0123_4567_89ab_cdef;
    rf_re = 1'b1;
    rf_raddr = 6'd7;
    @(negedge clk);
    idle();
    check(rf_rdata == beat_words[1], "read beside a write");
  endtask

  // MBIST ACCESSES
  // Writes bist_value to one word, reads it back with bist_expect and
  // checks that bist_err rises exactly two cycles after the read.
  task automatic bist_cycle(logic [7:0] word, logic value, logic expect_value, logic selected, logic expect_error);
    logic failed_sp;
    logic failed_rf;

    @(negedge clk);
    bist_sel = selected;
    bist_ce = 1'b1;
    bist_we = 1'b1;
    bist_addr = word;
    bist_data = value;
    @(negedge clk);
    bist_we = 1'b0;
    bist_check = 1'b1;
    bist_expect = expect_value;
    @(negedge clk);
    idle();
    bist_expect = ~expect_value;
    check(!err_sp && !err_rf, "bist_err one cycle after the read");
    @(negedge clk);
    failed_sp = err_sp;
    failed_rf = err_rf;
    @(negedge clk);
    check(!err_sp && !err_rf, "bist_err longer than one cycle");
    bist_sel = 1'b0;
    if (selected) begin
      check(failed_sp == expect_error, $sformatf("line bist_err %b for %b against %b", failed_sp, value, expect_value));
      check(failed_rf == expect_error, $sformatf("beat bist_err %b for %b against %b", failed_rf, value, expect_value));
    end
  endtask

  initial begin
    bist_sel = 1'b0;
    bist_addr = 8'd0;
    bist_data = 1'b0;
    bist_expect = 1'b0;
    idle();
    repeat (2) @(negedge clk);

    mission();
    bist_cycle(8'd5, 1'b1, 1'b1, 1'b1, 1'b0);
    bist_cycle(8'd6, 1'b0, 1'b0, 1'b1, 1'b0);
    bist_cycle(8'd5, 1'b1, 1'b0, 1'b1, 1'b1);
    bist_cycle(8'd6, 1'b0, 1'b1, 1'b1, 1'b1);

    // a stuck bit in either macro is seen
    u_line.u_macro.fault_word = 9;
    u_line.u_macro.fault_bit = 127;
    u_beats.u_macro.fault_word = 9;
    u_beats.u_macro.fault_bit = 63;
    bist_cycle(8'd9, 1'b1, 1'b1, 1'b1, 1'b1);
    bist_cycle(8'd9, 1'b0, 1'b0, 1'b1, 1'b0);
    u_line.u_macro.fault_word = -1;
    u_beats.u_macro.fault_word = -1;
    bist_cycle(8'd9, 1'b1, 1'b1, 1'b1, 1'b0);

    // an unselected write leaves the mission word in place
    bist_cycle(8'(2 * 31), 1'b0, 1'b0, 1'b0, 1'b0);
    @(negedge clk);
    ce = 1'b1;
    addr = 8'(2 * 31);
    @(negedge clk);
    idle();
    check(rdata == line_words[2], "unselected MBIST write reached the macro");

    if (errors == 0) begin
      $display("PASS sram_tb");
    end else begin
      $fatal(1, "FAIL sram_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
