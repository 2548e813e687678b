// Simulation model of the fakeregfile_64x64 macro with separate read and write ports.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // STUCK-AT FAULT
  // A testbench sets fault_word to a word address to make one bit of that
  // word read and write as fault_value.
  int   fault_word = -1;
  int   fault_bit = 0;
  logic fault_value = 1'b0;

  function automatic logic [63:0] with_fault(logic [5:0] address, logic [63:0] data);
    logic [63:0] result;

    result = data;
    if (int'(address) == fault_word && fault_bit >= 0 && fault_bit < 64) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

  // WRITE PORT
  // A mask bit of 1 writes its data bit.
  always @(posedge wclk) begin
    if (wen_in !== 1'b0 && $isunknown({wen_in, waddr_in})) begin
      foreach (memory[index]) begin
        memory[index] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= with_fault(waddr_in, (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in));
    end
  end

  // READ PORT
  // A read of the word written at the same edge is not defined by the kit, so
  // it gives X.
  always @(posedge rclk) begin
    if (ren_in !== 1'b0 && $isunknown({ren_in, raddr_in})) begin
      rdata_out <= 'x;
    end else if (ren_in && wen_in && raddr_in == waddr_in) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= with_fault(raddr_in, memory[raddr_in]);
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
