// Coherent I/O write agent between one root-complex AXI4 port and the coherent fabric.
module ioca
  import ioca_pkg::*;
#(
  parameter int TRACKER_DEPTH = 24
) (
  // CLOCKS AND RESETS
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  apb_clk,
  input  logic                  apb_rst_n,

  // AXI4 WRITE SLAVE
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [AXI_ID_W-1:0]   axi_awid,
  input  logic [ADDR_W-1:0]     axi_awaddr,
  input  logic [7:0]            axi_awlen,
  input  logic [2:0]            axi_awsize,
  input  logic [1:0]            axi_awburst,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [AXI_DATA_W-1:0] axi_wdata,
  input  logic [AXI_STRB_W-1:0] axi_wstrb,
  input  logic                  axi_wlast,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [AXI_ID_W-1:0]   axi_bid,
  output logic [1:0]            axi_bresp,

  // FABRIC REQUEST OUT
  output logic                  fab_req_valid,
  output logic [2:0]            fab_req_opcode,
  output logic [LINE_W-1:0]     fab_req_addr,
  output logic [TXN_W-1:0]      fab_req_txn,
  input  logic                  fab_req_credit,

  // FABRIC RESPONSE OUT
  output logic                  fab_rsp_out_valid,
  output logic [2:0]            fab_rsp_out_opcode,
  output logic [SNP_ID_W-1:0]   fab_rsp_out_id,
  input  logic                  fab_rsp_out_credit,

  // FABRIC DATA OUT
  output logic                  fab_dat_out_valid,
  output logic [255:0]          fab_dat_out_data,
  output logic [31:0]           fab_dat_out_be,
  output logic [5:0]            fab_dat_out_id,
  output logic                  fab_dat_out_snp,
  output logic                  fab_dat_out_beat,
  input  logic                  fab_dat_out_credit,

  // FABRIC SNOOP IN
  input  logic                  fab_snp_valid,
  input  logic [1:0]            fab_snp_opcode,
  input  logic [LINE_W-1:0]     fab_snp_addr,
  input  logic [SNP_ID_W-1:0]   fab_snp_id,
  output logic                  fab_snp_credit,

  // FABRIC RESPONSE IN
  input  logic                  fab_rsp_in_valid,
  input  logic [1:0]            fab_rsp_in_opcode,
  input  logic [TXN_W-1:0]      fab_rsp_in_txn,
  output logic                  fab_rsp_in_credit,

  // FABRIC DATA IN
  input  logic                  fab_dat_in_valid,
  input  logic [255:0]          fab_dat_in_data,
  input  logic [TXN_W-1:0]      fab_dat_in_txn,
  input  logic                  fab_dat_in_beat,
  output logic                  fab_dat_in_credit,

  // FABRIC LINK
  output logic                  fab_link_up,
  input  logic                  fab_link_ack,

  // APB SLAVE
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // TEST
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out,
  input  logic                  mbist_start,
  output logic                  mbist_done,
  output logic                  mbist_fail
);

endmodule
