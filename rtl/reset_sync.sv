// Reset synchronizer that asserts at once and releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_qn;
  logic stage2_qn;

  // The cell has only QN, so the second stage is set rather than reset. It
  // then holds the inverse of the first stage and its QN is the active-low
  // reset without an inverter between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (stage2_qn)
  );

  // TEST BYPASS
  // Scan controls the reset directly. The select is built from kit cells so
  // that synthesis cannot add a consensus term, through which the raw reset
  // would still reach the synchronized reset's loads in functional mode.
  logic functional;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional),
    .B2 (stage2_qn),
    .Y  (rst_n_out)
  );

endmodule
