module ioca (clk);
 input clk;

 wire ce;
 wire we;

 fakeram7_64x28 \u_tracker.u_payload0.u_macro  (.clk(clk),
    .ce_in(ce),
    .we_in(we));
endmodule
