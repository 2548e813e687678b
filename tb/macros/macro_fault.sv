// Stuck-at fault of one macro bit, chosen at run time.
module macro_fault (
  output logic active,
  output int   word,
  output int   bit_index,
  output logic value
);

  string target;
  string path;

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // PLUSARGS
  // +sram_fault=TEXT picks every macro whose instance path contains TEXT.
  // +sram_fault_word, +sram_fault_bit and +sram_fault_value place the fault
  // (word 0, bit 0, stuck at 1 unless given).
  initial begin
    int stuck;

    active = 1'b0;
    word = 0;
    bit_index = 0;
    stuck = 1;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", target)) begin
      active = contains(path, target);
    end
    void'($value$plusargs("sram_fault_word=%d", word));
    void'($value$plusargs("sram_fault_bit=%d", bit_index));
    void'($value$plusargs("sram_fault_value=%d", stuck));
    value = stuck[0];
    if (active) begin
      $display("%s: bit %0d of word %0d stuck at %0d", path, bit_index, word, stuck);
    end
  end

endmodule
