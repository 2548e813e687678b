// Byte-valid RAM of 256 words by 64 bits behind its MBIST mux.
module sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,

  // MISSION PORT
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,

  // MBIST PORT
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_err
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [63:0]  macro_wdata;

  // PORT MUX
  assign macro_ce = bist_sel ? bist_ce : ce;
  assign macro_we = bist_sel ? bist_we : we;
  assign macro_addr = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? {64{bist_data}} : wdata;

  // MACRO CLOCK GATE
  // The macro takes a clock edge only when it is enabled, because its clock pin draws power at every edge.
  logic macro_clk;

  clock_gate u_cg_macro (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // MACRO
  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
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
