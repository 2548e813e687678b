`timescale 1ns / 1ps

module cells_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic [2:0] sync_d = 3'd0;
  logic [2:0] sync_q;
  logic rst_n_in = 1'b1;
  logic test_mode = 1'b0;
  logic rst_n_out;
  int   errors = 0;
  int   gated_edges = 0;

  always #5 clk = ~clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  sync_cell #(
    .WIDTH (3)
  ) u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("ERROR %0t: %s", $time, message);
      errors++;
    end
  endtask

  // CLOCK GATE
  task automatic count_gated(int cycles, int expected, string message);
    gated_edges = 0;
    repeat (cycles) @(negedge clk);
    check(gated_edges == expected, $sformatf("%s: %0d gated edges, expected %0d", message, gated_edges, expected));
  endtask

  // SYNCHRONIZER
  task automatic check_sync();
    @(negedge clk);
    sync_d = 3'b101;
    @(posedge clk);
    #1;
    check(sync_q != 3'b101, "synchronizer passed data after one edge");
    @(posedge clk);
    #1;
    check(sync_q == 3'b101, "synchronizer did not pass data after two edges");
  endtask

  // RESET SYNCHRONIZER
  task automatic check_reset();
    @(posedge clk);
    #2;
    rst_n_in = 1'b0;
    #0.1;
    check(rst_n_out == 1'b0, "reset did not assert at once");
    repeat (3) @(posedge clk);
    #2;
    rst_n_in = 1'b1;
    @(posedge clk);
    #1;
    check(rst_n_out == 1'b0, "reset released after one edge");
    @(posedge clk);
    #1;
    check(rst_n_out == 1'b1, "reset not released after two edges");

    test_mode = 1'b1;
    #1;
    rst_n_in = 1'b0;
    #0.1;
    check(rst_n_out == 1'b0, "test mode reset did not assert");
    #1;
    rst_n_in = 1'b1;
    #0.1;
    check(rst_n_out == 1'b1, "test mode reset does not follow the pin");
    test_mode = 1'b0;
  endtask

  initial begin
    // reset the gate latch state through one cycle with the gate open
    enable = 1'b1;
    repeat (2) @(negedge clk);

    enable = 1'b0;
    @(negedge clk);
    count_gated(8, 0, "gate closed");
    enable = 1'b1;
    count_gated(8, 8, "gate open");
    enable = 1'b0;
    test_enable = 1'b1;
    count_gated(8, 8, "gate in test");
    test_enable = 1'b0;

    // an enable that rises while the clock is high waits for the next edge
    @(posedge clk);
    #1;
    enable = 1'b1;
    #1;
    check(gated_clk == 1'b0, "enable glitched the gated clock");
    enable = 1'b0;

    check_sync();
    check_reset();

    if (errors == 0) begin
      $display("PASS cells_tb");
    end else begin
      $fatal(1, "FAIL cells_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
