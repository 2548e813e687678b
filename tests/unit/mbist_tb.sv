`timescale 1ns / 1ps

module mbist_tb;

  logic clk = 1'b0;
  logic rst;
  logic start_apb;
  logic test_mode;
  logic start_pin;
  logic busy;
  logic done;
  logic fail;
  logic [3:0] fail_macro;
  logic run_end;
  logic [11:0] bist_sel;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_check;
  logic bist_expect;
  logic [11:0] bist_err;

  int errors = 0;
  int fault_macro = -1;
  int expect_macro;
  int fault_word = 0;
  int fault_bit = 0;
  int fault_value = 0;

  always #0.5 clk = ~clk;

  mbist u_mbist (
    .clk         (clk),
    .scan_en     (1'b0),
    .rst         (rst),
    .start_apb   (start_apb),
    .test_mode   (test_mode),
    .start_pin   (start_pin),
    .busy        (busy),
    .done        (done),
    .fail        (fail),
    .fail_macro  (fail_macro),
    .run_end     (run_end),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_err    (bist_err)
  );

  // MACROS
  // Mission ports stay idle, so every access comes from the controller.
  for (genvar index = 0; index < 4; index++) begin : g_data
    sram_256x128 u_sram (
      .clk (clk), .scan_en (1'b0), .ce (1'b0), .we (1'b0), .addr (8'd0), .wdata (128'd0), .rdata (),
      .bist_sel (bist_sel[index]), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
      .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_err (bist_err[index])
    );
  end

  sram_256x64 u_byte_valid (
    .clk (clk), .scan_en (1'b0), .ce (1'b0), .we (1'b0), .addr (8'd0), .wdata (64'd0), .rdata (),
    .bist_sel (bist_sel[4]), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_err (bist_err[4])
  );

  sram_64x256 u_tag (
    .clk (clk), .scan_en (1'b0), .ce (1'b0), .we (1'b0), .addr (6'd0), .wdata (256'd0), .rdata (),
    .bist_sel (bist_sel[5]), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_err (bist_err[5])
  );

  for (genvar index = 0; index < 4; index++) begin : g_beats
    sram_rf_64x64 u_sram (
      .clk (clk), .scan_en (1'b0), .we (1'b0), .waddr (6'd0), .wdata (64'd0), .re (1'b0), .raddr (6'd0), .rdata (),
      .bist_sel (bist_sel[6 + index]), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
      .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_err (bist_err[6 + index])
    );
  end

  for (genvar index = 0; index < 2; index++) begin : g_payload
    sram_64x28 u_sram (
      .clk (clk), .scan_en (1'b0), .ce (1'b0), .we (1'b0), .addr (6'd0), .wdata (28'd0), .rdata (),
      .bist_sel (bist_sel[10 + index]), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
      .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_err (bist_err[10 + index])
    );
  end

  // FAULT INJECTION
  task automatic inject(int macro);
    case (macro)
      0: begin g_data[0].u_sram.u_macro.fault_word = fault_word; g_data[0].u_sram.u_macro.fault_bit = fault_bit; g_data[0].u_sram.u_macro.fault_value = fault_value[0]; end
      1: begin g_data[1].u_sram.u_macro.fault_word = fault_word; g_data[1].u_sram.u_macro.fault_bit = fault_bit; g_data[1].u_sram.u_macro.fault_value = fault_value[0]; end
      2: begin g_data[2].u_sram.u_macro.fault_word = fault_word; g_data[2].u_sram.u_macro.fault_bit = fault_bit; g_data[2].u_sram.u_macro.fault_value = fault_value[0]; end
      3: begin g_data[3].u_sram.u_macro.fault_word = fault_word; g_data[3].u_sram.u_macro.fault_bit = fault_bit; g_data[3].u_sram.u_macro.fault_value = fault_value[0]; end
      4: begin u_byte_valid.u_macro.fault_word = fault_word; u_byte_valid.u_macro.fault_bit = fault_bit; u_byte_valid.u_macro.fault_value = fault_value[0]; end
      5: begin u_tag.u_macro.fault_word = fault_word; u_tag.u_macro.fault_bit = fault_bit; u_tag.u_macro.fault_value = fault_value[0]; end
      6: begin g_beats[0].u_sram.u_macro.fault_word = fault_word; g_beats[0].u_sram.u_macro.fault_bit = fault_bit; g_beats[0].u_sram.u_macro.fault_value = fault_value[0]; end
      7: begin g_beats[1].u_sram.u_macro.fault_word = fault_word; g_beats[1].u_sram.u_macro.fault_bit = fault_bit; g_beats[1].u_sram.u_macro.fault_value = fault_value[0]; end
      8: begin g_beats[2].u_sram.u_macro.fault_word = fault_word; g_beats[2].u_sram.u_macro.fault_bit = fault_bit; g_beats[2].u_sram.u_macro.fault_value = fault_value[0]; end
      9: begin g_beats[3].u_sram.u_macro.fault_word = fault_word; g_beats[3].u_sram.u_macro.fault_bit = fault_bit; g_beats[3].u_sram.u_macro.fault_value = fault_value[0]; end
      10: begin g_payload[0].u_sram.u_macro.fault_word = fault_word; g_payload[0].u_sram.u_macro.fault_bit = fault_bit; g_payload[0].u_sram.u_macro.fault_value = fault_value[0]; end
      11: begin g_payload[1].u_sram.u_macro.fault_word = fault_word; g_payload[1].u_sram.u_macro.fault_bit = fault_bit; g_payload[1].u_sram.u_macro.fault_value = fault_value[0]; end
      default: ;
    endcase
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("ERROR %0t: %s", $time, message);
      errors++;
    end
  endtask

  // REFERENCE SEQUENCE
  typedef struct {
    int   macro;
    logic write;
    int   address;
    logic value;
  } operation_t;

  operation_t expected[$];

  function automatic void push(int macro, logic write, int address, logic value);
    operation_t operation;

    operation.macro = macro;
    operation.write = write;
    operation.address = address;
    operation.value = value;
    expected.push_back(operation);
  endfunction

  function automatic void build_march();
    expected.delete();
    for (int macro = 0; macro < 12; macro++) begin
      int words;

      words = (macro < 5) ? 256 : 64;
      for (int word = 0; word < words; word++) begin
        push(macro, 1'b1, word, 1'b0);
      end
      for (int word = 0; word < words; word++) begin
        push(macro, 1'b0, word, 1'b0);
        push(macro, 1'b1, word, 1'b1);
      end
      for (int word = 0; word < words; word++) begin
        push(macro, 1'b0, word, 1'b1);
        push(macro, 1'b1, word, 1'b0);
      end
      for (int word = words - 1; word >= 0; word--) begin
        push(macro, 1'b0, word, 1'b0);
        push(macro, 1'b1, word, 1'b1);
      end
      for (int word = words - 1; word >= 0; word--) begin
        push(macro, 1'b0, word, 1'b1);
        push(macro, 1'b1, word, 1'b0);
      end
      for (int word = 0; word < words; word++) begin
        push(macro, 1'b0, word, 1'b0);
      end
    end
  endfunction

  // Every access of the controller is compared with the next expected one.
  int run_end_pulses = 0;

  always @(negedge clk) begin
    if (run_end) begin
      run_end_pulses++;
    end
    if (bist_ce) begin
      if (expected.size() == 0) begin
        check(1'b0, "access after the end of the March sequence");
      end else begin
        operation_t operation;

        operation = expected.pop_front();
        check(bist_sel == 12'(1 << operation.macro) && bist_we == operation.write && int'(bist_addr) == operation.address,
              $sformatf("access macro sel %h we %b addr %0d, expected macro %0d we %b addr %0d",
                        bist_sel, bist_we, bist_addr, operation.macro, operation.write, operation.address));
        if (operation.write) begin
          check(bist_data == operation.value && !bist_check, "write data or check wrong");
        end else begin
          check(bist_check && bist_expect == operation.value, "read check or expected value wrong");
        end
      end
    end else begin
      check(!bist_check && bist_sel == 12'd0, "check or select outside an access");
    end
  end

  // RUNS
  task automatic check_result(string how);
    check(!busy && done, {how, ": not done"});
    check(expected.size() == 0, $sformatf("%s: %0d accesses missing", how, expected.size()));
    check(fail == (expect_macro >= 0), $sformatf("%s: fail %b", how, fail));
    if (expect_macro >= 0) begin
      check(int'(fail_macro) == expect_macro, $sformatf("%s: failing macro %0d, expected %0d", how, fail_macro, expect_macro));
    end
  endtask

  task automatic wait_done(output int cycles);
    cycles = 0;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 40000) begin
        $fatal(1, "MBIST run did not end");
      end
    end
  endtask

  initial begin
    int cycles;
    int pulses;

    void'($value$plusargs("fault_macro=%d", fault_macro));
    expect_macro = fault_macro;
    void'($value$plusargs("expect_macro=%d", expect_macro));
    void'($value$plusargs("fault_word=%d", fault_word));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    inject(fault_macro);

    rst = 1'b1;
    start_apb = 1'b0;
    test_mode = 1'b0;
    start_pin = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    check(!busy && !done && !fail, "outputs after reset");

    // start from the register
    build_march();
    start_apb = 1'b1;
    @(negedge clk);
    start_apb = 1'b0;
    check(busy, "not busy after start");
    wait_done(cycles);
    $display("FIGURE mbist_cycles %0d", cycles + 1);
    check(run_end, "run_end not with done");
    check_result("register start");
    @(negedge clk);
    check(run_end_pulses == 1 && !run_end, "run_end is not one pulse");

    // the pin starts only in test mode
    pulses = run_end_pulses;
    start_pin = 1'b1;
    repeat (6) @(negedge clk);
    check(!busy && done, "pin started MBIST outside test mode");
    start_pin = 1'b0;
    test_mode = 1'b1;
    repeat (4) @(negedge clk);
    build_march();
    start_pin = 1'b1;
    repeat (4) @(negedge clk);
    check(busy && !done && !fail, "pin did not start MBIST in test mode");

    // a second start while busy is ignored
    repeat (100) @(negedge clk);
    start_apb = 1'b1;
    @(negedge clk);
    start_apb = 1'b0;
    wait_done(cycles);
    check_result("pin start");
    @(negedge clk);
    check(run_end_pulses == pulses + 1, "run_end count after the pin run");
    repeat (10) @(negedge clk);
    check(done && !run_end, "done did not hold");

    // a reset in the middle of a run stops it
    build_march();
    start_apb = 1'b1;
    @(negedge clk);
    start_apb = 1'b0;
    repeat (3000) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    expected.delete();
    rst = 1'b0;
    @(negedge clk);
    check(!busy && !done && !fail && bist_sel == 12'd0 && !bist_ce, "reset did not stop the run");

    if (errors == 0) begin
      $display("PASS mbist_tb fault_macro %0d", fault_macro);
    end else begin
      $fatal(1, "FAIL mbist_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
