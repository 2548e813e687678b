// Bring-up test: reset, link, writes, grants, merges, B responses and snoops.
module smoke_tb;
  import ioca_pkg::*;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #0.555ns clk = ~clk;
  always #5ns apb_clk = ~apb_clk;

  // DUT PORTS
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [7:0]   axi_awid = '0;
  logic [51:0]  axi_awaddr = '0;
  logic [7:0]   axi_awlen = '0;
  logic [2:0]   axi_awsize = 3'd5;
  logic [1:0]   axi_awburst = 2'd1;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [255:0] axi_wdata = '0;
  logic [31:0]  axi_wstrb = '0;
  logic         axi_wlast = 1'b0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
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
  logic [15:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  ioca dut (
    .clk (clk), .rst_n (rst_n), .apb_clk (apb_clk), .apb_rst_n (apb_rst_n),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awid (axi_awid),
    .axi_awaddr (axi_awaddr), .axi_awlen (axi_awlen), .axi_awsize (axi_awsize),
    .axi_awburst (axi_awburst), .axi_wvalid (axi_wvalid), .axi_wready (axi_wready),
    .axi_wdata (axi_wdata), .axi_wstrb (axi_wstrb), .axi_wlast (axi_wlast),
    .axi_bvalid (axi_bvalid), .axi_bready (axi_bready), .axi_bid (axi_bid), .axi_bresp (axi_bresp),
    .fab_req_valid (fab_req_valid), .fab_req_opcode (fab_req_opcode), .fab_req_addr (fab_req_addr),
    .fab_req_txn (fab_req_txn), .fab_req_credit (fab_req_credit),
    .fab_rsp_out_valid (fab_rsp_out_valid), .fab_rsp_out_opcode (fab_rsp_out_opcode),
    .fab_rsp_out_id (fab_rsp_out_id), .fab_rsp_out_credit (fab_rsp_out_credit),
    .fab_dat_out_valid (fab_dat_out_valid), .fab_dat_out_data (fab_dat_out_data),
    .fab_dat_out_be (fab_dat_out_be), .fab_dat_out_id (fab_dat_out_id),
    .fab_dat_out_snp (fab_dat_out_snp), .fab_dat_out_beat (fab_dat_out_beat),
    .fab_dat_out_credit (fab_dat_out_credit),
    .fab_snp_valid (fab_snp_valid), .fab_snp_opcode (fab_snp_opcode), .fab_snp_addr (fab_snp_addr),
    .fab_snp_id (fab_snp_id), .fab_snp_credit (fab_snp_credit),
    .fab_rsp_in_valid (fab_rsp_in_valid), .fab_rsp_in_opcode (fab_rsp_in_opcode),
    .fab_rsp_in_txn (fab_rsp_in_txn), .fab_rsp_in_credit (fab_rsp_in_credit),
    .fab_dat_in_valid (fab_dat_in_valid), .fab_dat_in_data (fab_dat_in_data),
    .fab_dat_in_txn (fab_dat_in_txn), .fab_dat_in_beat (fab_dat_in_beat),
    .fab_dat_in_credit (fab_dat_in_credit), .fab_link_up (fab_link_up), .fab_link_ack (fab_link_ack),
    .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite), .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata), .apb_prdata (apb_prdata), .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr), .test_mode (1'b0), .scan_en (1'b0), .scan_in ('0),
    .scan_out (scan_out), .mbist_start (1'b0), .mbist_done (mbist_done), .mbist_fail (mbist_fail)
  );

  // HOME MODEL
  // The home grants every request after a fixed delay, fills RDOWN with a
  // known pattern and completes write-backs once their beats have arrived.
  int errors = 0;
  int cycle = 0;
  int snp_credits = 0;
  int rsp_in_credits = 0;
  int dat_in_credits = 0;
  int b_count = 0;
  logic [255:0] home_line [logic [45:0]][2];
  logic [2:0]   last_rsp_opcode;
  logic [5:0]   last_rsp_id;
  int           last_rsp_cycle;
  int           dat_out_count = 0;
  logic [511:0] snoop_data;
  logic [63:0]  snoop_be;

  typedef struct {
    int          due;
    logic [2:0]  opcode;
    logic [45:0] addr;
    logic [5:0]  txn;
  } request_t;

  request_t pending [$];
  int wb_beats [64];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fab_snp_credit) snp_credits <= snp_credits + 1;
    if (fab_rsp_in_credit) rsp_in_credits <= rsp_in_credits + 1;
    if (fab_dat_in_credit) dat_in_credits <= dat_in_credits + 1;
    if (axi_bvalid && axi_bready) begin
      b_count <= b_count + 1;
      $display("[%0d] B id %0d resp %0d", cycle, axi_bid, axi_bresp);
    end
    if (fab_req_valid) begin
      request_t r;
      r.due = cycle + 20;
      r.opcode = fab_req_opcode;
      r.addr = fab_req_addr;
      r.txn = fab_req_txn;
      pending.push_back(r);
      $display("[%0d] REQ op %0d addr %h txn %0d", cycle, fab_req_opcode, fab_req_addr, fab_req_txn);
    end
    if (fab_rsp_out_valid) begin
      last_rsp_opcode <= fab_rsp_out_opcode;
      last_rsp_id <= fab_rsp_out_id;
      last_rsp_cycle <= cycle;
      $display("[%0d] RSP_OUT op %0d id %0d", cycle, fab_rsp_out_opcode, fab_rsp_out_id);
    end
    if (fab_dat_out_valid) begin
      dat_out_count <= dat_out_count + 1;
      $display("[%0d] DAT_OUT snp %0d id %0d beat %0d be %h data %h", cycle, fab_dat_out_snp,
               fab_dat_out_id, fab_dat_out_beat, fab_dat_out_be, fab_dat_out_data[63:0]);
      if (fab_dat_out_snp) begin
        snoop_data[fab_dat_out_beat*256 +: 256] <= fab_dat_out_data;
        snoop_be[fab_dat_out_beat*32 +: 32] <= fab_dat_out_be;
      end else begin
        wb_beats[fab_dat_out_id] <= wb_beats[fab_dat_out_id] + 1;
      end
    end
  end

  // home side: answer due requests, one message a cycle on each channel
  initial begin
    forever begin
      @(negedge clk);
      fab_rsp_in_valid = 1'b0;
      fab_dat_in_valid = 1'b0;
      if (pending.size() > 0 && pending[0].due <= cycle) begin
        request_t r;
        r = pending[0];
        case (r.opcode)
          REQ_RDOWN: begin
            if (dat_in_credits >= 2) begin
              void'(pending.pop_front());
              for (int beat = 0; beat < 2; beat++) begin
                fab_dat_in_valid = 1'b1;
                fab_dat_in_txn = r.txn;
                fab_dat_in_beat = beat[0];
                fab_dat_in_data = {8{r.addr[31:0] ^ 32'(beat)}};
                dat_in_credits = dat_in_credits - 1;
                @(negedge clk);
              end
              fab_dat_in_valid = 1'b0;
            end
          end
          REQ_ITOM, REQ_UPGRADE: begin
            if (rsp_in_credits >= 1) begin
              void'(pending.pop_front());
              fab_rsp_in_valid = 1'b1;
              fab_rsp_in_opcode = GNT_OWN;
              fab_rsp_in_txn = r.txn;
              rsp_in_credits = rsp_in_credits - 1;
            end
          end
          default: begin
            if (rsp_in_credits >= 1 && (r.opcode == REQ_EVICT || wb_beats[r.txn] >= 2)) begin
              void'(pending.pop_front());
              if (r.opcode == REQ_WRITEBACK) wb_beats[r.txn] = wb_beats[r.txn] - 2;
              fab_rsp_in_valid = 1'b1;
              fab_rsp_in_opcode = GNT_WB_DONE;
              fab_rsp_in_txn = r.txn;
              rsp_in_credits = rsp_in_credits - 1;
            end
          end
        endcase
      end
    end
  end

  // outbound credits from the home, a few a cycle until each counter is full
  initial begin
    forever begin
      @(negedge clk);
      fab_req_credit = fab_link_up && fab_link_ack && cycle % 2 == 0;
      fab_rsp_out_credit = fab_link_up && fab_link_ack && cycle % 2 == 0;
      fab_dat_out_credit = fab_link_up && fab_link_ack && cycle % 2 == 0;
    end
  end

  // AXI WRITE
  task automatic axi_write(input logic [7:0] id, input logic [51:0] addr, input int beats,
                           input logic [31:0] strobe, input logic [7:0] seed);
    @(negedge clk);
    axi_awvalid = 1'b1;
    axi_awid = id;
    axi_awaddr = addr;
    axi_awlen = 8'(beats - 1);
    do @(posedge clk); while (!axi_awready);
    @(negedge clk);
    axi_awvalid = 1'b0;
    for (int beat = 0; beat < beats; beat++) begin
      axi_wvalid = 1'b1;
      axi_wdata = {32{seed + 8'(beat)}};
      axi_wstrb = strobe;
      axi_wlast = beat == beats - 1;
      do @(posedge clk); while (!axi_wready);
      @(negedge clk);
    end
    axi_wvalid = 1'b0;
  endtask

  task automatic snoop(input logic [1:0] opcode, input logic [45:0] addr, input logic [5:0] id,
                       input logic [2:0] expect_opcode);
    int start;
    @(negedge clk);
    fab_snp_valid = 1'b1;
    fab_snp_opcode = opcode;
    fab_snp_addr = addr;
    fab_snp_id = id;
    @(posedge clk);
    start = cycle;
    @(negedge clk);
    fab_snp_valid = 1'b0;
    repeat (12) @(posedge clk);
    if (last_rsp_id != id || last_rsp_opcode != expect_opcode) begin
      $display("ERROR snoop %0d: response %0d, expected %0d", id, last_rsp_opcode, expect_opcode);
      errors++;
    end else begin
      $display("snoop %0d answered %0d after %0d cycles", id, last_rsp_opcode, last_rsp_cycle - start);
      if (last_rsp_cycle - start > 5) begin
        $display("ERROR snoop %0d: response later than five cycles", id);
        errors++;
      end
    end
  endtask

  task automatic wait_b(input int count);
    int limit;
    limit = cycle + 2000;
    while (b_count < count && cycle < limit) @(posedge clk);
    if (b_count < count) begin
      $display("ERROR: %0d B responses, expected %0d", b_count, count);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    while (!fab_link_up) @(posedge clk);
    $display("[%0d] link up", cycle);
    repeat (3) @(posedge clk);
    fab_link_ack = 1'b1;
    repeat (20) @(posedge clk);
    if (snp_credits != 4 || rsp_in_credits != 8 || dat_in_credits != 8) begin
      $display("ERROR credits %0d %0d %0d", snp_credits, rsp_in_credits, dat_in_credits);
      errors++;
    end

    // full line by two beats: ITOM, merge, B
    axi_write(8'd1, 52'h0000_1234_0040, 2, 32'hFFFF_FFFF, 8'h10);
    wait_b(1);

    // partial write to another line: RDOWN, fill merged
    axi_write(8'd2, 52'h0000_1234_0080, 1, 32'h0000_00FF, 8'h20);
    wait_b(2);

    // write hit in M
    axi_write(8'd1, 52'h0000_1234_0040, 1, 32'h0000_000F, 8'h30);
    wait_b(3);

    // forward snoop on the M line
    snoop(SNP_FWD, 46'h0000_1234_0040 >> 6, 6'd5, RSP_DATA_O);
    repeat (10) @(posedge clk);
    if (snoop_data[7:0] != 8'h30 || snoop_data[39:32] != 8'h10 || snoop_data[263:256] != 8'h11) begin
      $display("ERROR snoop data %h", snoop_data[63:0]);
      errors++;
    end

    // write to the O line: UPGRADE
    axi_write(8'd3, 52'h0000_1234_0040, 1, 32'h0000_0001, 8'h40);
    wait_b(4);

    // invalidation of the partial-written line, then a snoop on an empty line
    snoop(SNP_INV, 46'h0000_1234_0080 >> 6, 6'd6, RSP_DATA_I);
    snoop(SNP_FWD, 46'h0000_5678_0000 >> 6, 6'd7, RSP_I);

    // several lines on one ID, then fill the set to force victims
    axi_write(8'd4, 52'h0000_0000_1000, 8, 32'hFFFF_FFFF, 8'h50);
    wait_b(5);
    for (int n = 0; n < 5; n++) begin
      axi_write(8'd5, 52'h0000_0010_0000 + 52'(n) * 52'h1000, 2, 32'h0000_FFFF, 8'h60);
    end
    wait_b(10);

    // unsupported burst: SLVERR
    @(negedge clk);
    axi_awsize = 3'd4;
    axi_write(8'd6, 52'h0000_0000_2000, 2, 32'hFFFF_FFFF, 8'h70);
    axi_awsize = 3'd5;
    wait_b(11);

    repeat (200) @(posedge clk);
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL %0d", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("ERROR: timeout");
    $display("SMOKE FAIL");
    $finish;
  end

endmodule
