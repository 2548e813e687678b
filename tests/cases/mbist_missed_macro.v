module ioca (clk);
 input clk;

 wire ce0;
 wire wen1;
 wire ren1;

 fakeram7_64x28 \u_tracker.u_payload0.u_macro  (.clk(clk),
    .ce_in(ce0));
 fakeregfile_64x64 \u_beat_buffer.g_file[0].u_file.u_macro  (.wclk(clk),
    .rclk(clk),
    .wen_in(wen1),
    .ren_in(ren1));
endmodule
