// Beat buffer register file of 64 words by 64 bits behind its MBIST mux.
module sram_rf_64x64 (
  input  logic        clk,
  input  logic        scan_en,

  // WRITE PORT
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,

  // READ PORT
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,

  // MBIST PORT
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_err
);

  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [5:0]  macro_raddr;

  // PORT MUX
  assign macro_wen = bist_sel ? (bist_ce & bist_we) : we;
  assign macro_waddr = bist_sel ? bist_addr[5:0] : waddr;
  assign macro_wdata = bist_sel ? {64{bist_data}} : wdata;
  assign macro_ren = bist_sel ? (bist_ce & ~bist_we) : re;
  assign macro_raddr = bist_sel ? bist_addr[5:0] : raddr;

  // MACRO CLOCK GATES
  // Each port takes a clock edge only when it is enabled, because its clock pin draws power at every edge.
  logic macro_wclk;
  logic macro_rclk;

  clock_gate u_cg_write (
    .clk         (clk),
    .enable      (macro_wen),
    .test_enable (scan_en),
    .gated_clk   (macro_wclk)
  );

  clock_gate u_cg_read (
    .clk         (clk),
    .enable      (macro_ren),
    .test_enable (scan_en),
    .gated_clk   (macro_rclk)
  );

  // MACRO
  // Every write stores the whole word.
  fakeregfile_64x64 u_macro (
    .wclk      (macro_wclk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (macro_rclk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata)
  );

  // MBIST COMPARE
  sram_bist_check #(
    .WIDTH (64)
  ) u_check (
    .clk        (clk),
    .check      (bist_sel & bist_check),
    .expect_bit (bist_expect),
    .rdata      (rdata),
    .bist_err   (bist_err)
  );

endmodule
