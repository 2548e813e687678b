module checks_bench;

  string path;

  ioca_tb bench ();

  initial begin
    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(1, bench.dut);
    end
  end

endmodule
