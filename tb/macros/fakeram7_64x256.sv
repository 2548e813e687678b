// Simulation model of the fakeram7_64x256 macro that stores its writes and reads in the next cycle.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // STUCK-AT FAULT
  // A testbench sets fault_word to a word address to make one bit of that
  // word read and write as fault_value.
  int   fault_word = -1;
  int   fault_bit = 0;
  logic fault_value = 1'b0;

  // The tag RAM is MBIST's macro 5. A run given +mbist_fault_macro=5 sticks
  // bit 200 of word 9 at 1. The tags use bits 0 to 171 only, so traffic is
  // unchanged and only MBIST can see the fault.
  int   fault_macro = -1;

  initial begin
    if ($value$plusargs("mbist_fault_macro=%d", fault_macro) && fault_macro == 5) begin
      fault_word = 9;
      fault_bit = 200;
      fault_value = 1'b1;
    end
  end

  function automatic logic [255:0] with_fault(logic [5:0] address, logic [255:0] data);
    logic [255:0] result;

    result = data;
    if (int'(address) == fault_word && fault_bit >= 0 && fault_bit < 256) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

  // ACCESS
  // Unknown controls corrupt the whole array, as in the kit model. The Liberty
  // times rd_out from every clock edge, so only the cycle after a read holds
  // data and every other cycle gives X.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && $isunknown({ce_in, we_in, addr_in})) begin
      foreach (memory[index]) begin
        memory[index] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      memory[addr_in] <= with_fault(addr_in, wd_in);
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= with_fault(addr_in, memory[addr_in]);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
