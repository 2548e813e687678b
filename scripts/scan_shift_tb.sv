`timescale 1ns/1ps

module scan_shift_tb;

  // INPUTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic         mbist_start = 1'b0;
  logic         axi_awvalid = 1'b0;
  logic [7:0]   axi_awid = '0;
  logic [51:0]  axi_awaddr = '0;
  logic [7:0]   axi_awlen = '0;
  logic [2:0]   axi_awsize = '0;
  logic [1:0]   axi_awburst = '0;
  logic         axi_wvalid = 1'b0;
  logic [255:0] axi_wdata = '0;
  logic [31:0]  axi_wstrb = '0;
  logic         axi_wlast = 1'b0;
  logic         axi_bready = 1'b0;
  logic         fab_req_credit = 1'b0;
  logic         fab_rsp_out_credit = 1'b0;
  logic         fab_dat_out_credit = 1'b0;
  logic         fab_snp_valid = 1'b0;
  logic [1:0]   fab_snp_opcode = '0;
  logic [45:0]  fab_snp_addr = '0;
  logic [5:0]   fab_snp_id = '0;
  logic         fab_rsp_in_valid = 1'b0;
  logic [1:0]   fab_rsp_in_opcode = '0;
  logic [5:0]   fab_rsp_in_txn = '0;
  logic         fab_dat_in_valid = 1'b0;
  logic [255:0] fab_dat_in_data = '0;
  logic [5:0]   fab_dat_in_txn = '0;
  logic         fab_dat_in_beat = 1'b0;
  logic         fab_link_ack = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

  // OUTPUTS
  logic [15:0]  scan_out;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [7:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         fab_req_valid;
  logic [2:0]   fab_req_opcode;
  logic [45:0]  fab_req_addr;
  logic [5:0]   fab_req_txn;
  logic         fab_rsp_out_valid;
  logic [2:0]   fab_rsp_out_opcode;
  logic [5:0]   fab_rsp_out_id;
  logic         fab_dat_out_valid;
  logic [255:0] fab_dat_out_data;
  logic [31:0]  fab_dat_out_be;
  logic [5:0]   fab_dat_out_id;
  logic         fab_dat_out_snp;
  logic         fab_dat_out_beat;
  logic         fab_snp_credit;
  logic         fab_rsp_in_credit;
  logic         fab_dat_in_credit;
  logic         fab_link_up;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         mbist_done;
  logic         mbist_fail;

  ioca dut (.*);

  // SHIFT
  // Both clocks run in phase at the shift period. Each falling edge prints scan_out as the last rising edge left
  // it, then puts the next random bits on scan_in.
  int cycles = 2000;
  int seed = 1;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    forever begin
      #5.0;
      clk = ~clk;
      apb_clk = ~apb_clk;
    end
  end

  initial begin
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = 16'($urandom);
      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SCAN END");
    $finish;
  end

endmodule
