`timescale 1ns/1ps

module ioca_tb;
  import ioca_pkg::*;
  import ioca_tb_pkg::*;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [7:0]   axi_awid = '0;
  logic [51:0]  axi_awaddr = '0;
  logic [7:0]   axi_awlen = '0;
  logic [2:0]   axi_awsize = '0;
  logic [1:0]   axi_awburst = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [255:0] axi_wdata = '0;
  logic [31:0]  axi_wstrb = '0;
  logic         axi_wlast = 1'b0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [7:0]   axi_bid;
  logic [1:0]   axi_bresp;

  logic         fab_req_valid;
  logic [2:0]   fab_req_opcode;
  logic [45:0]  fab_req_addr;
  logic [5:0]   fab_req_txn;
  logic         fab_req_credit = 1'b0;
  logic         fab_rsp_out_valid;
  logic [2:0]   fab_rsp_out_opcode;
  logic [5:0]   fab_rsp_out_id;
  logic         fab_rsp_out_credit = 1'b0;
  logic         fab_dat_out_valid;
  logic [255:0] fab_dat_out_data;
  logic [31:0]  fab_dat_out_be;
  logic [5:0]   fab_dat_out_id;
  logic         fab_dat_out_snp;
  logic         fab_dat_out_beat;
  logic         fab_dat_out_credit = 1'b0;
  logic         fab_snp_valid = 1'b0;
  logic [1:0]   fab_snp_opcode = '0;
  logic [45:0]  fab_snp_addr = '0;
  logic [5:0]   fab_snp_id = '0;
  logic         fab_snp_credit;
  logic         fab_rsp_in_valid = 1'b0;
  logic [1:0]   fab_rsp_in_opcode = '0;
  logic [5:0]   fab_rsp_in_txn = '0;
  logic         fab_rsp_in_credit;
  logic         fab_dat_in_valid = 1'b0;
  logic [255:0] fab_dat_in_data = '0;
  logic [5:0]   fab_dat_in_txn = '0;
  logic         fab_dat_in_beat = 1'b0;
  logic         fab_dat_in_credit;
  logic         fab_link_up;
  logic         fab_link_ack = 1'b0;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  ioca dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .fab_req_valid      (fab_req_valid),
    .fab_req_opcode     (fab_req_opcode),
    .fab_req_addr       (fab_req_addr),
    .fab_req_txn        (fab_req_txn),
    .fab_req_credit     (fab_req_credit),
    .fab_rsp_out_valid  (fab_rsp_out_valid),
    .fab_rsp_out_opcode (fab_rsp_out_opcode),
    .fab_rsp_out_id     (fab_rsp_out_id),
    .fab_rsp_out_credit (fab_rsp_out_credit),
    .fab_dat_out_valid  (fab_dat_out_valid),
    .fab_dat_out_data   (fab_dat_out_data),
    .fab_dat_out_be     (fab_dat_out_be),
    .fab_dat_out_id     (fab_dat_out_id),
    .fab_dat_out_snp    (fab_dat_out_snp),
    .fab_dat_out_beat   (fab_dat_out_beat),
    .fab_dat_out_credit (fab_dat_out_credit),
    .fab_snp_valid      (fab_snp_valid),
    .fab_snp_opcode     (fab_snp_opcode),
    .fab_snp_addr       (fab_snp_addr),
    .fab_snp_id         (fab_snp_id),
    .fab_snp_credit     (fab_snp_credit),
    .fab_rsp_in_valid   (fab_rsp_in_valid),
    .fab_rsp_in_opcode  (fab_rsp_in_opcode),
    .fab_rsp_in_txn     (fab_rsp_in_txn),
    .fab_rsp_in_credit  (fab_rsp_in_credit),
    .fab_dat_in_valid   (fab_dat_in_valid),
    .fab_dat_in_data    (fab_dat_in_data),
    .fab_dat_in_txn     (fab_dat_in_txn),
    .fab_dat_in_beat    (fab_dat_in_beat),
    .fab_dat_in_credit  (fab_dat_in_credit),
    .fab_link_up        (fab_link_up),
    .fab_link_ack       (fab_link_ack),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

  // CHANNEL NUMBERS
  localparam int CH_REQ = 0;
  localparam int CH_RSP_OUT = 1;
  localparam int CH_DAT_OUT = 2;
  localparam int CH_SNP = 0;
  localparam int CH_RSP_IN = 1;
  localparam int CH_DAT_IN = 2;

  // RUN CONTROL
  string   test_name = "workload";
  int      seed = 1;
  bit      trace_on = 1'b0;
  real     period_ns = 1.111;
  longint  cycle = 0;
  int      errors = 0;
  int      max_errors = 10;
  longint  max_cycles = 60000;
  longint  last_progress = 0;
  int      stall_limit = 4000;
  bit [63:0] rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic bit [31:0] rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32] ^ rng_state[31:0];
  endfunction

  function automatic int rnd_below(int n);
    if (n <= 1) begin
      return 0;
    end
    return int'(rnd() % n);
  endfunction

  function automatic bit chance(int percent);
    return rnd_below(100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL test=%s cycle=%0d: %s", test_name, cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL test=%s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void trace(string text);
    if (trace_on) begin
      $display("TRACE %0d %s", cycle, text);
    end
  endfunction

  // CLOCKS
  // The main clock takes its period from +period_ns. The APB clock runs at
  // 10 ns with an offset that keeps its edges off the main clock's.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.217;
    forever begin
      #5.0;
      apb_clk = ~apb_clk;
    end
  end

  // SHARED STATE
  // Reset and link
  bit      armed = 1'b0;
  int      reset_ticks = 0;
  longint  release_cycle = 0;
  bit      prev_link_up = 1'b0;
  bit      prev_link_ack = 1'b0;
  int      link_state = 0;            // 0 down, 1 acking, 2 up, 3 purging
  longint  link_timer = 0;
  bit      link_active = 1'b0;
  longint  link_est_cycle = 0;
  int      ack_delay = 3;
  int      purge_delay = 6;
  bit      link_drop_allowed = 1'b0;
  int      link_ups = 0;

  // Credits the agent holds for its outbound channels
  int      out_credit[3];
  int      out_max[3] = '{16, 8, 16};
  int      out_initial_left[3];
  bit [1:0] rsp_credit_recent = '0;   // response-out pulses of the last two edges
  Fifo #(longint) out_return_due[3];
  int      credit_delay_max = 2;
  int      credit_stall_percent = 0;
  bit      credit_stalled = 1'b0;
  longint  credit_stall_end = 0;
  bit      out_held[3] = '{1'b0, 1'b0, 1'b0};  // credits kept back by a directed case

  // Credits the home holds for the agent's inbound channels
  int      in_avail[3];
  int      in_max[3] = '{SNP_CREDITS, RSP_IN_CREDITS, DAT_IN_CREDITS};
  int      in_initial[3];
  Fifo #(longint) in_sent[3];
  int      in_return_bound[3] = '{1000, 64, 64};
  bit      in_late_reported[3];

  // Snoop credits counted against snoops
  localparam int LINE_BUFFERS = 3;
  Fifo #(longint) snoop_ended;           // ended snoops not yet credited, by cycle
  int      snoop_credit_bound = 16;
  int      snoop_credit_lag_max = 0;
  bit      snoop_credit_late_reported = 1'b0;
  int      credited_waiting = 0;         // credits ahead of the snoops that have ended
  int      credited_waiting_max = 0;
  int      credits_past_owed = 0;        // credits returned while some answered snoop's read had to wait
  string   snoop_credit_bad = "";        // early, lost, ahead or late, a bad case of the credit checks
  bit      snoop_credit_bad_done = 1'b0;
  bit      snoop_credit_drop_next = 1'b0;
  longint  early_credit_cycle = 0;
  Fifo #(longint) late_credits;          // pulses the late bad case moves on

  // Memory and lines
  line_data_t mem[line_t];
  LineRec     lines[line_t];
  line_t      touched[$];
  Fifo #(LineWrite) id_writes[256];
  int         set_aw_count[64];
  longint     write_seq = 0;

  // Home
  LineRec   own_by_txn[int];
  HomeWb    wb_by_txn[int];
  Fifo #(LineRec) ack_by_txn[64];     // a txn may be reused before its COMP_ACK
  int       acks_waiting = 0;
  HomeFill  fills[$];
  int       home_latency = 64;
  int       latency_jitter = 0;
  int       reorder_percent = 0;
  int       fill_swap_percent = 0;

  // Snoop source
  Snoop     snoops[int];
  SnoopPlan snoop_plans[$];
  int       snoops_sent = 0;
  int       snoop_responses = 0;
  int       snoop_latency_max = 0;
  int       quiet_latency_max = 0;
  int       quiet_snoops = 0;
  int       excused_max = 0;
  int       held_beats_bound = 40;      // held forwards' beats after the data-out credits return
  int       random_snoop_percent = 0;
  int       snoop_every_lines = 0;
  int       snoop_line_counter = 0;
  int       snoop_on_writeback = 0;
  int       snoop_on_writeback_delay = 0;

  // AXI master
  Burst     aw_pending[$];
  Burst     w_pending[$];
  Fifo #(Burst) b_pending[256];
  int       aw_gap_percent = 0;
  int       w_gap_percent = 0;
  int       bready_percent = 100;
  int       b_single_left = 0;           // B handshakes a directed case allows with bready_percent at 0
  bit       w_lead = 1'b1;
  int       bursts_posted = 0;
  int       bursts_done = 0;
  longint   lines_merged = 0;
  bit       prev_bvalid = 1'b0;
  bit       prev_bready = 1'b0;
  logic [7:0] prev_bid = '0;
  logic [1:0] prev_bresp = '0;

  // Traffic generator
  int       gen_mode = 0;                // 0 none, 1 stream, 2 random
  int       gen_interval_milli = 2000;   // thousandths of a cycle between lines
  longint   gen_next_milli = 0;
  int       gen_total = 0;
  int       gen_count = 0;
  line_t    gen_base = 46'h0_1234_5600;
  int       gen_stride_lines = 1;
  int       gen_hole_percent = 100;      // chance that a stream beat has strobe holes
  int       gen_ids = 4;
  int       random_sets[$];
  int       random_tags = 6;
  int       random_unsupported_percent = 4;
  int       random_post_percent = 30;

  // Throughput window, by lines merged
  longint   window_from_lines = 0;
  longint   window_to_lines = 0;
  longint   window_from_cycle = 0;
  longint   window_to_cycle = 0;
  real      window_from_ns = 0.0;
  real      window_to_ns = 0.0;

  // Registers as the bench expects them
  localparam bit [31:0] EXPECTED_ID = 32'h10CA_0003;
  bit       drain_on = 1'b0;
  longint   exp_lines = 0;
  longint   exp_errors = 0;
  longint   exp_writebacks = 0;
  longint   exp_snoops = 0;
  longint   lines_unacked = 0;
  longint   errors_unacked = 0;

  // CTRL.ITOM_OFF
  // Each completed change of the bit is kept with the cycle of its PREADY, and
  // a main reset counts as a change to 0. A write still in flight may have
  // executed already.
  bit       itom_off_arg = 1'b0;          // +itom_off
  bit       itom_off_on = 1'b0;           // value of the last completed change
  bit       itom_off_pending = 1'b0;
  bit       itom_off_pending_value = 1'b0;
  longint   itom_off_end[$];
  bit       itom_off_value[$];
  int       itom_off_changes = 0;
  int       full_requests[4];             // requests of lines whose every outstanding write is full

  // MBIST
  bit       mbist_expected = 1'b0;
  bit       mbist_done_allowed = 1'b0;
  bit       mbist_fail_allowed = 1'b0;

  // NEXT-CYCLE DRIVE
  logic         nx_awvalid = 1'b0;
  logic [7:0]   nx_awid = '0;
  logic [51:0]  nx_awaddr = '0;
  logic [7:0]   nx_awlen = '0;
  logic [2:0]   nx_awsize = '0;
  logic [1:0]   nx_awburst = '0;
  logic         nx_wvalid = 1'b0;
  logic [255:0] nx_wdata = '0;
  logic [31:0]  nx_wstrb = '0;
  logic         nx_wlast = 1'b0;
  logic         nx_bready = 1'b0;
  logic         nx_credit[3];
  logic         nx_snp_valid = 1'b0;
  logic [1:0]   nx_snp_opcode = '0;
  logic [45:0]  nx_snp_addr = '0;
  logic [5:0]   nx_snp_id = '0;
  logic         nx_rsp_in_valid = 1'b0;
  logic [1:0]   nx_rsp_in_opcode = '0;
  logic [5:0]   nx_rsp_in_txn = '0;
  logic         nx_dat_in_valid = 1'b0;
  logic [255:0] nx_dat_in_data = '0;
  logic [5:0]   nx_dat_in_txn = '0;
  logic         nx_dat_in_beat = 1'b0;
  logic         nx_link_ack = 1'b0;

  initial begin
    foreach (out_credit[i]) begin
      out_credit[i] = 0;
      out_initial_left[i] = 0;
      in_avail[i] = 0;
      in_initial[i] = 0;
      in_late_reported[i] = 1'b0;
      nx_credit[i] = 1'b0;
    end
    foreach (set_aw_count[i]) begin
      set_aw_count[i] = 0;
    end
    foreach (full_requests[i]) begin
      full_requests[i] = 0;
    end
  end

  `include "ioca_tb_lines.svh"
  `include "ioca_tb_axi.svh"
  `include "ioca_tb_home.svh"
  `include "ioca_tb_plru.svh"
  `include "ioca_tb_apb.svh"

  // PER-CYCLE MONITOR
  // Outputs are read at the rising edge, before the design's registers move,
  // so each read is the value the design presented to that edge. Inputs for
  // the next edge are applied at the falling edge.
  function automatic void check_outputs();
    bit up;
    bit ack;

    up = (fab_link_up === 1'b1);
    ack = (fab_link_ack === 1'b1);
    if ($isunknown({axi_awready, axi_wready, axi_bvalid, fab_req_valid, fab_rsp_out_valid,
                    fab_dat_out_valid, fab_snp_credit, fab_rsp_in_credit, fab_dat_in_credit,
                    fab_link_up, mbist_done, mbist_fail})) begin
      fail("a control output is unknown after reset");
    end

    // reset and link gate the ports
    if (axi_awready === 1'b1 && !(up && ack)) begin
      fail("axi_awready high while the link is not up");
    end
    if (axi_wready === 1'b1 && !(up && ack)) begin
      fail("axi_wready high while the link is not up");
    end
    if (!up && (fab_req_valid === 1'b1 || fab_rsp_out_valid === 1'b1 || fab_dat_out_valid === 1'b1)) begin
      fail("fabric message sent while fab_link_up is low");
    end
    if (!(up && ack) && (fab_snp_credit === 1'b1 || fab_rsp_in_credit === 1'b1 || fab_dat_in_credit === 1'b1)) begin
      fail("inbound credit returned while the link is not up");
    end

    // drain stops new bursts
    if (drain_on && axi_awready === 1'b1) begin
      fail("axi_awready high while CTRL.DRAIN is set");
    end
    if (drain_on && axi_wready === 1'b1 && !accepted_beats_left()) begin
      fail("axi_wready high while CTRL.DRAIN is set and no accepted burst has beats left");
    end

    // B holds until taken
    if (prev_bvalid && !prev_bready) begin
      if (axi_bvalid !== 1'b1) begin
        fail("axi_bvalid dropped before axi_bready");
      end else if (axi_bid !== prev_bid || axi_bresp !== prev_bresp) begin
        fail("B payload changed before axi_bready");
      end
    end

    // MBIST pins
    if (mbist_fail === 1'b1 && !mbist_fail_allowed) begin
      fail("mbist_fail high with fault-free macros");
    end
    if (mbist_done === 1'b1 && !mbist_done_allowed) begin
      fail("mbist_done high with no MBIST run finished since reset");
    end
  endfunction

  function automatic void check_in_reset();
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0) begin
      fail("AXI ready high during main reset");
    end
    if (fab_link_up !== 1'b0) begin
      fail("fab_link_up high during main reset");
    end
    if (fab_snp_credit !== 1'b0 || fab_rsp_in_credit !== 1'b0 || fab_dat_in_credit !== 1'b0) begin
      fail("inbound credit pulse during main reset");
    end
    if (reset_ticks >= 2) begin
      if (axi_bvalid !== 1'b0 || fab_req_valid !== 1'b0 || fab_rsp_out_valid !== 1'b0 ||
          fab_dat_out_valid !== 1'b0) begin
        fail("valid output high during main reset");
      end
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
        fail("MBIST result pins not cleared by main reset");
      end
    end
  endfunction

  function automatic void monitor_reset();
    if (rst_n !== 1'b1) begin
      if (reset_ticks == 0) begin
        trace("RESET main=1");
        main_reset_asserted();
      end
      reset_ticks++;
      if (armed || reset_ticks >= 3) begin
        armed = 1'b1;
        check_in_reset();
      end
      mbist_done_allowed = 1'b0;
      mbist_fail_allowed = 1'b0;
    end else begin
      if (reset_ticks > 0) begin
        trace("RESET main=0");
        release_cycle = cycle;
      end
      reset_ticks = 0;
    end
  endfunction

  function automatic void watchdog();
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
      $finish;
    end
    if (work_outstanding() && cycle - last_progress > stall_limit) begin
      fail($sformatf("watchdog: no progress for %0d cycles with work outstanding (%s)",
                     stall_limit, outstanding_summary()));
      $finish;
    end
    foreach (ack_by_txn[txn]) begin
      if (ack_by_txn[txn].size() > 0 && cycle - ack_by_txn[txn].front().grant_cycle == 400) begin
        fail($sformatf("no COMP_ACK for txn %0d 400 cycles after its grant", txn));
      end
    end
  endfunction

  function automatic void tick();
    bit aw_hs;
    bit w_hs;
    bit b_hs;

    monitor_reset();
    monitor_link();
    if (rst_n !== 1'b1) begin
      idle_drive();
      return;
    end
    if (armed) begin
      check_outputs();
    end

    aw_hs = (axi_awvalid === 1'b1) && (axi_awready === 1'b1);
    w_hs = (axi_wvalid === 1'b1) && (axi_wready === 1'b1);
    b_hs = (axi_bvalid === 1'b1) && (axi_bready === 1'b1);
    prev_bvalid = (axi_bvalid === 1'b1);
    prev_bready = (axi_bready === 1'b1);
    prev_bid = axi_bid;
    prev_bresp = axi_bresp;

    // agent to home, request before data so that a write-back's beats find it
    excuse_snoop_waits();
    if (fab_req_valid === 1'b1) begin
      take_request();
    end
    if (fab_rsp_out_valid === 1'b1) begin
      take_response();
    end
    if (fab_dat_out_valid === 1'b1) begin
      take_data();
    end
    count_out_credits();

    // AXI handshakes, data before B so that a B never covers data that left with it
    if (b_hs) begin
      take_b();
    end
    if (aw_hs) begin
      take_aw();
    end
    if (w_hs) begin
      take_w();
    end

    count_in_credits();
    home_tick();
    generator_tick();
    axi_drive_next(aw_hs, w_hs);
    watchdog();
  endfunction

  always @(posedge clk) begin
    cycle++;
    tick();
  end

  always @(negedge clk) begin
    axi_awvalid <= nx_awvalid;
    axi_awid <= nx_awid;
    axi_awaddr <= nx_awaddr;
    axi_awlen <= nx_awlen;
    axi_awsize <= nx_awsize;
    axi_awburst <= nx_awburst;
    axi_wvalid <= nx_wvalid;
    axi_wdata <= nx_wdata;
    axi_wstrb <= nx_wstrb;
    axi_wlast <= nx_wlast;
    axi_bready <= nx_bready;
    fab_req_credit <= nx_credit[CH_REQ];
    fab_rsp_out_credit <= nx_credit[CH_RSP_OUT];
    fab_dat_out_credit <= nx_credit[CH_DAT_OUT];
    fab_snp_valid <= nx_snp_valid;
    fab_snp_opcode <= nx_snp_opcode;
    fab_snp_addr <= nx_snp_addr;
    fab_snp_id <= nx_snp_id;
    fab_rsp_in_valid <= nx_rsp_in_valid;
    fab_rsp_in_opcode <= nx_rsp_in_opcode;
    fab_rsp_in_txn <= nx_rsp_in_txn;
    fab_dat_in_valid <= nx_dat_in_valid;
    fab_dat_in_data <= nx_dat_in_data;
    fab_dat_in_txn <= nx_dat_in_txn;
    fab_dat_in_beat <= nx_dat_in_beat;
    fab_link_ack <= nx_link_ack;
  end

  `include "ioca_tb_tests.svh"
  `include "ioca_tb_review.svh"
  `include "ioca_tb_itom_off.svh"

endmodule
