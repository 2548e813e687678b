// APB register slave whose control, status and counters live in the main clock domain.
module apb_regs
  import ioca_pkg::*;
(
  // APB DOMAIN
  input  logic        apb_clk,
  input  logic        apb_rst_n_sync,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // MAIN DOMAIN
  input  logic        clk,
  input  logic        main_rst,
  input  logic        scan_en,
  output logic        ctrl_drain,
  output logic        ctrl_itom_off,
  output logic        mbist_start,
  input  logic        stat_link_up,
  input  logic        stat_drained,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [3:0]  mbist_fail_macro,
  input  logic        ev_line_merged,
  input  logic        ev_snoop,
  input  logic        ev_writeback,
  input  logic        ev_axi_error
);

  // APB DOMAIN SIGNALS
  logic        ack_apb;
  logic        access;
  logic        is_id;
  logic        is_main;
  logic        launch;
  logic        req_q;
  logic        release_q;                        // waiting for ack to fall
  logic [2:0]  command_index;                    // paddr[4:2]
  logic        command_write;
  logic [2:0]  command_data;                     // the writable CTRL bits

  // MAIN DOMAIN SIGNALS
  logic        apb_rst_n_main;                   // APB reset seen on clk
  logic        req_main;
  logic        answer_rst;
  logic        ack_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        execute;
  logic        ctrl_write;
  logic [31:0] read_data;
  logic [31:0] count_lines;
  logic [31:0] count_snoops;
  logic [31:0] count_writebacks;
  logic [31:0] count_errors;

  // CROSSINGS
  sync_cell u_ack_sync (
    .clk (apb_clk),
    .d   (ack_q),
    .q   (ack_apb)
  );

  sync_cell u_apb_rst_sync (
    .clk (clk),
    .d   (apb_rst_n_sync),
    .q   (apb_rst_n_main)
  );

  sync_cell u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_main)
  );

  // APB DECODE
  assign access = apb_psel & apb_penable & ~apb_pready;
  assign is_id = apb_paddr == REG_ID;
  assign is_main = (apb_paddr == REG_CTRL)
                 | (apb_paddr == REG_STATUS)
                 | (apb_paddr == REG_CNT_LINES)
                 | (apb_paddr == REG_CNT_SNOOPS)
                 | (apb_paddr == REG_CNT_WRITEBACKS)
                 | (apb_paddr == REG_CNT_ERRORS);

  // REQUEST HALF
  // A new request waits until the answer to the previous one has fallen.
  assign launch = ~req_q & ~release_q & ~ack_apb & access & is_main;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n_sync) begin
      req_q <= 1'b0;
      release_q <= 1'b0;
    end else if (launch) begin
      req_q <= 1'b1;
    end else if (req_q && ack_apb) begin
      req_q <= 1'b0;
      release_q <= 1'b1;
    end else if (release_q && !ack_apb) begin
      release_q <= 1'b0;
    end
  end

  // The command is held while req is high and is never reset, so a reset in
  // flight cannot change it under a request that the main side still sees.
  always_ff @(posedge apb_clk) begin
    if (launch) begin
      command_index <= apb_paddr[4:2];
      command_write <= apb_pwrite;
      command_data <= apb_pwdata[2:0];
    end
  end

  // APB RESPONSE
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n_sync) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      if (access && !is_main) begin
        apb_pready <= 1'b1;
        apb_pslverr <= ~is_id;
        apb_prdata <= is_id ? ID_VALUE : 32'd0;
      end else if (access && req_q && ack_apb) begin
        apb_pready <= 1'b1;
        apb_pslverr <= error_q;
        apb_prdata <= rdata_q;
      end
    end
  end

  // ANSWER HALF
  // The main reset leaves this half running. A request that meets the reset is
  // answered with an error and executes nothing, so the transfer neither hangs
  // nor leaves a phantom command. A given answer stays stable until req falls.
  assign answer_rst = ~apb_rst_n_main;
  assign execute = ~answer_rst & req_main & ~ack_q & ~main_rst;

  logic gclk_answer;

  clock_gate u_cg_answer (
    .clk         (clk),
    .enable      (answer_rst | req_main | ack_q),
    .test_enable (scan_en),
    .gated_clk   (gclk_answer)
  );

  always_ff @(posedge gclk_answer) begin
    if (answer_rst) begin
      ack_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= 32'd0;
    end else if (!req_main) begin
      ack_q <= 1'b0;
    end else if (!ack_q) begin
      ack_q <= 1'b1;
      error_q <= main_rst;
      rdata_q <= (main_rst || command_write) ? 32'd0 : read_data;
    end
  end

  // READ MUX
  always_comb begin
    case (command_index)
      REG_CTRL[4:2]: read_data = {29'd0, ctrl_itom_off, 1'b0, ctrl_drain};
      REG_STATUS[4:2]: read_data = {20'd0, mbist_fail_macro, 3'd0, mbist_fail, mbist_done, mbist_busy, stat_drained, stat_link_up};
      REG_CNT_LINES[4:2]: read_data = count_lines;
      REG_CNT_SNOOPS[4:2]: read_data = count_snoops;
      REG_CNT_WRITEBACKS[4:2]: read_data = count_writebacks;
      REG_CNT_ERRORS[4:2]: read_data = count_errors;
      default: read_data = 32'd0;
    endcase
  end

  // CONTROL
  assign ctrl_write = execute & command_write & (command_index == REG_CTRL[4:2]);

  always_ff @(posedge clk) begin
    if (main_rst) begin
      ctrl_drain <= 1'b0;
      ctrl_itom_off <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= ctrl_write & command_data[1] & stat_drained;
      if (ctrl_write) begin
        ctrl_drain <= command_data[0];
        ctrl_itom_off <= command_data[2];
      end
    end
  end

  // EVENT COUNTERS
  logic gclk_count_lines;

  clock_gate u_cg_count_lines (
    .clk         (clk),
    .enable      (ev_line_merged | main_rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_count_lines)
  );

  always_ff @(posedge gclk_count_lines) begin
    if (main_rst) begin
      count_lines <= 32'd0;
    end else if (ev_line_merged) begin
      count_lines <= count_lines + 32'd1;
    end
  end

  logic gclk_count_snoops;

  clock_gate u_cg_count_snoops (
    .clk         (clk),
    .enable      (ev_snoop | main_rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_count_snoops)
  );

  always_ff @(posedge gclk_count_snoops) begin
    if (main_rst) begin
      count_snoops <= 32'd0;
    end else if (ev_snoop) begin
      count_snoops <= count_snoops + 32'd1;
    end
  end

  logic gclk_count_writebacks;

  clock_gate u_cg_count_writebacks (
    .clk         (clk),
    .enable      (ev_writeback | main_rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_count_writebacks)
  );

  always_ff @(posedge gclk_count_writebacks) begin
    if (main_rst) begin
      count_writebacks <= 32'd0;
    end else if (ev_writeback) begin
      count_writebacks <= count_writebacks + 32'd1;
    end
  end

  logic gclk_count_errors;

  clock_gate u_cg_count_errors (
    .clk         (clk),
    .enable      (ev_axi_error | main_rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_count_errors)
  );

  always_ff @(posedge gclk_count_errors) begin
    if (main_rst) begin
      count_errors <= 32'd0;
    end else if (ev_axi_error) begin
      count_errors <= count_errors + 32'd1;
    end
  end

endmodule
