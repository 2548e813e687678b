// March C- controller that tests the twelve macros one after another.
module mbist (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // START AND RESULT
  input  logic        start_apb,
  input  logic        test_mode,
  input  logic        start_pin,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [3:0]  fail_macro,
  output logic        run_end,

  // MACRO PORTS
  output logic [11:0] bist_sel,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  input  logic [11:0] bist_err
);

  localparam logic [3:0] LAST_MACRO = 4'd11;
  localparam logic [3:0] FIRST_SMALL_MACRO = 4'd5;  // macros 5 to 11 have 64 words
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic        pin_sync;
  logic        pin_q;
  logic        start;

  logic        running_q;
  logic [3:0]  macro_q;
  logic [2:0]  element_q;
  logic [7:0]  address_q;
  logic        second_q;                         // second operation on the word
  logic [3:0]  tail_q;                           // cycles until the last compare lands
  logic [11:0] error_q;

  logic [7:0]  last_address;
  logic        descending;
  logic        two_operations;
  logic        word_done;
  logic        element_done;
  logic        finishing;
  logic        operation_write;
  logic        write_value;
  logic        read_value;
  logic [3:0]  error_index;

  // START
  sync_cell u_start_sync (
    .clk (clk),
    .d   (start_pin),
    .q   (pin_sync)
  );

  // A pin held high through reset starts nothing until it has been low.
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_q <= 1'b1;
    end else begin
      pin_q <= pin_sync;
    end
  end

  assign start = ~busy & (start_apb | (test_mode & pin_sync & ~pin_q));

  // MARCH ELEMENTS
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign last_address = (macro_q < FIRST_SMALL_MACRO) ? 8'd255 : 8'd63;
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign two_operations = (element_q != 3'd0) & (element_q != LAST_ELEMENT);
  assign word_done = ~two_operations | second_q;
  assign element_done = descending ? (address_q == 8'd0) : (address_q == last_address);
  assign finishing = running_q & word_done & element_done & (element_q == LAST_ELEMENT) & (macro_q == LAST_MACRO);

  assign operation_write = (element_q == 3'd0) | second_q;
  assign write_value = (element_q == 3'd1) | (element_q == 3'd3);
  assign read_value = (element_q == 3'd2) | (element_q == 3'd4);

  // SEQUENCE
  // The engine's registers are clocked only from the start of a run until
  // the cycle after its end.
  logic gclk_engine;

  clock_gate u_cg_engine (
    .clk         (clk),
    .enable      (busy | start | run_end | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_engine)
  );

  always_ff @(posedge gclk_engine) begin
    if (rst) begin
      running_q <= 1'b0;
      macro_q <= 4'd0;
      element_q <= 3'd0;
      address_q <= 8'd0;
      second_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      macro_q <= 4'd0;
      element_q <= 3'd0;
      address_q <= 8'd0;
      second_q <= 1'b0;
    end else if (running_q) begin
      if (!word_done) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (!element_done) begin
          address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
        end else if (element_q != LAST_ELEMENT) begin
          element_q <= element_q + 3'd1;
          address_q <= (element_q == 3'd2 || element_q == 3'd3) ? last_address : 8'd0;
        end else begin
          element_q <= 3'd0;
          address_q <= 8'd0;
          macro_q <= macro_q + 4'd1;
          if (macro_q == LAST_MACRO) begin
            running_q <= 1'b0;
          end
        end
      end
    end
  end

  // MACRO PORT REGISTERS
  always_ff @(posedge gclk_engine) begin
    if (rst) begin
      bist_sel <= 12'd0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_sel <= running_q ? (12'd1 << macro_q) : 12'd0;
      bist_ce <= running_q;
      bist_we <= running_q & operation_write;
      bist_addr <= address_q;
      bist_data <= write_value;
      bist_check <= running_q & ~operation_write;
      bist_expect <= read_value;
    end
  end

  // RESULT
  // A read leaves one cycle after its state, is compared in the wrapper two
  // cycles later and is registered here once more, because the wrappers are
  // spread over the die. The run therefore ends four cycles after its last
  // state.
  always_ff @(posedge gclk_engine) begin
    if (rst) begin
      tail_q <= 4'd0;
      error_q <= 12'd0;
    end else begin
      tail_q <= {tail_q[2:0], finishing};
      error_q <= bist_err;
    end
  end

  always_comb begin
    error_index = 4'd0;
    for (int index = 11; index >= 0; index--) begin
      if (error_q[index]) begin
        error_index = 4'(index);
      end
    end
  end

  always_ff @(posedge gclk_engine) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_macro <= 4'd0;
      run_end <= 1'b0;
    end else begin
      run_end <= tail_q[3];
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
        fail <= 1'b0;
        fail_macro <= 4'd0;
      end else begin
        if (tail_q[3]) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
        if (busy && !fail && error_q != 12'd0) begin
          fail <= 1'b1;
          fail_macro <= error_index;
        end
      end
    end
  end

endmodule
