// Single-port macro model that stores its writes and reads in the next cycle.
module macro_model_1rw #(
  parameter int WORDS = 256,
  parameter int BITS = 128,
  localparam int AW = $clog2(WORDS)
) (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [AW-1:0]   addr_in,
  input  logic [BITS-1:0] wd_in,
  output logic [BITS-1:0] rd_out,

  // STUCK-AT FAULT
  input  int              fault_word,
  input  int              fault_bit,
  input  logic            fault_value
);

  logic [BITS-1:0] memory [WORDS];

  function automatic logic [BITS-1:0] with_fault(logic [AW-1:0] address, logic [BITS-1:0] data);
    logic [BITS-1:0] result;

    result = data;
    if (int'(address) == fault_word && fault_bit >= 0 && fault_bit < BITS) begin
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
