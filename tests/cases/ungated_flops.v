module ioca (clk,
    enable,
    d,
    q);
 input clk;
 input enable;
 input d;
 output [3:0] q;

 wire gated;
 wire tied;
 wire always_on;

 ICGx2_ASAP7_75t_L gate0 (.CLK(clk),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated));
 TIEHIx1_ASAP7_75t_L tie0 (.H(tied));
 ICGx2_ASAP7_75t_L gate1 (.CLK(clk),
    .ENA(tied),
    .SE(1'b0),
    .GCLK(always_on));
 SDFHx1_ASAP7_75t_R flop0 (.CLK(gated),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[0]));
 SDFHx1_ASAP7_75t_R flop1 (.CLK(always_on),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[1]));
 SDFHx1_ASAP7_75t_R flop2 (.CLK(clk),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[2]));
 SDFHx1_ASAP7_75t_R flop3 (.CLK(clk),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[3]));
endmodule
