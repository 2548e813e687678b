module prove_mutant_107_top #(
  parameter WHOLE = 1,
  parameter STRICT = 0,
  parameter FUNCTIONAL = 1
) (
  input         rst,
  input         root_enable,
  input         scan_en,
  input         link_ok,
  input         ctrl_drain,
  input         hold,
  input         axi_awvalid,
  input  [7:0]  axi_awid,
  input  [51:0] axi_awaddr,
  input  [7:0]  axi_awlen,
  input  [2:0]  axi_awsize,
  input  [1:0]  axi_awburst,
  input         axi_wvalid,
  input [255:0] axi_wdata,
  input  [31:0] axi_wstrb,
  input         axi_wlast,
  input         axi_bready,
  input  [5:0]  slot,
  input  [6:0]  free_count,
  input  [5:0]  strobe_slot,
  input         lreq_pop,
  input         b_push,
  input  [7:0]  b_id,
  input  [1:0]  b_resp
);

  // CLOCK
  // Two solver steps make one cycle: the rising edge, then the falling edge.
  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  wire clk_core;

  ICGx2_ASAP7_75t_L u_root_gate (
    .CLK  (clk),
    .ENA  (root_enable | rst),
    .SE   (scan_en),
    .GCLK (clk_core)
  );

  // INPUTS
  // Inputs change only with the rising edge, as they would from the flops that drive them.
  wire [433:0] inputs = {rst, root_enable, scan_en, link_ok, ctrl_drain, hold, axi_awvalid, axi_awid, axi_awaddr,
                         axi_awlen, axi_awsize, axi_awburst, axi_wvalid, axi_wdata, axi_wstrb, axi_wlast,
                         axi_bready, slot, free_count, strobe_slot, lreq_pop, b_push, b_id, b_resp};
  reg [433:0] inputs_before;
  reg         first_step = 1'b1;

  always @($global_clock) begin
    inputs_before <= inputs;
    first_step <= 1'b0;
  end

  always @* begin
    if (!first_step && !clk) assume (inputs == inputs_before);
  end

  // The test enable stays low in functional mode, and the lookup pops the queue only when its head is valid.
  wire lreq_valid;

  always @* begin
    if (FUNCTIONAL) assume (!scan_en);
    assume (!lreq_pop || lreq_valid);
  end

  // RESET
  reg first = 1'b1;
  reg checking = 1'b0;

  always @(posedge clk) begin
    first <= 1'b0;
    if (rst) checking <= 1'b1;
  end

  prove_mutant_107_miter miter (
    .clk, .clk_core, .rst, .scan_en, .first, .checking, .whole (WHOLE != 0), .strict (STRICT != 0), .link_ok,
    .ctrl_drain, .hold, .axi_awvalid, .axi_awid, .axi_awaddr, .axi_awlen, .axi_awsize, .axi_awburst, .axi_wvalid,
    .axi_wdata, .axi_wstrb, .axi_wlast, .axi_bready, .slot, .free_count, .strobe_slot, .lreq_pop, .b_push, .b_id,
    .b_resp, .lreq_valid
  );

endmodule
