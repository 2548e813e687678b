VERSION 5.8 ;
DESIGN ioca ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 231120 155520 ) ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 3180 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 12042 62364 ) N ;
END PINS
END DESIGN
