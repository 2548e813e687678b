module ioca (clk);
 input clk;

 SDFHx1_ASAP7_75t_R flop0 ();
 SDFHx1_ASAP7_75t_R flop1 ();
 SDFHx1_ASAP7_75t_R flop2 ();
 SDFHx1_ASAP7_75t_R flop3 ();
 SDFHx1_ASAP7_75t_R flop4 ();
 SDFHx1_ASAP7_75t_R flop5 ();
 SDFHx1_ASAP7_75t_R flop6 ();
 SDFHx1_ASAP7_75t_R flop7 ();
 SDFHx1_ASAP7_75t_R flop8 ();
 SDFHx1_ASAP7_75t_R flop9 ();
 SDFHx1_ASAP7_75t_R flop10 ();
endmodule
