// Simulation model of the fakeram_256x128 single-port macro.
module fakeram_256x128 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0]       addr_in,
  input  logic [127:0]     wd_in,
  output logic [127:0]     rd_out
);

  logic [127:0] memory [256];

  // FAULT INJECTION
  // A testbench sets fault_word to a word address to make one bit of it stuck.
  int   fault_word = -1;
  int   fault_bit = 0;
  logic fault_value = 1'b0;

  logic [127:0] stored;

  always_comb begin
    stored = wd_in;
    if (int'(addr_in) == fault_word) begin
      stored[fault_bit] = fault_value;
    end
  end

  // ACCESS
  // The Liberty gives read data only for a read, so a write or an idle cycle leaves rd_out unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end
    else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end
    else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= stored;
      rd_out <= 'x;
    end
    else begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
