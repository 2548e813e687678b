// Beat buffer register file of 64 words by 64 bits behind its MBIST mux.
module sram_rf_64x64 (
  input  logic        clk,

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

  // MACRO
  // Both ports run on the one clock and every write stores the whole word.
  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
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
