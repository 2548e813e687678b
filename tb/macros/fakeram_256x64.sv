// Simulation model of the fakeram_256x64 macro.
module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  // STUCK-AT FAULT
  // A testbench sets fault_word to a word address to make one bit of that
  // word read and write as fault_value.
  int   fault_word = -1;
  int   fault_bit = 0;
  logic fault_value = 1'b0;

  macro_model_1rw #(
    .WORDS (256),
    .BITS  (64)
  ) u_model (
    .clk         (clk),
    .ce_in       (ce_in),
    .we_in       (we_in),
    .addr_in     (addr_in),
    .wd_in       (wd_in),
    .rd_out      (rd_out),
    .fault_word  (fault_word),
    .fault_bit   (fault_bit),
    .fault_value (fault_value)
  );

endmodule
