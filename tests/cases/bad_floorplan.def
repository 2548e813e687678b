VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ioca ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 44820 31320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 R0 DO 750 BY 100 STEP 54 270 ;
COMPONENTS 4 ;
    - u_tracker.u_payload0.u_macro fakeram7_64x28 + FIXED ( 4320 12960 ) S ;
    - u_tracker.u_payload1.u_macro fakeram7_64x28 + FIXED ( 25920 12960 ) N ;
    - u_fill INVx1_ASAP7_75t_R + PLACED ( 21600 2160 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 3000 ) N ;
    - fab_req_valid + NET fab_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 0 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_flop CLK ) ;
    - fab_req_valid ( PIN fab_req_valid ) ( u_flop QN ) ;
    - axi_awvalid ( PIN axi_awvalid ) ( u_fill A ) ;
END NETS
END DESIGN
