VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mocoa_rsb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 0 ) ( 100000 100000 ) ( 0 100000 ) ;
COMPONENTS 3 ;
    - u_macro fakeram_256x128 + FIXED ( 10000 5000 ) S ;
    - state SDFHx1_ASAP7_75t_R + PLACED ( 11000 20000 ) N ;
    - tap TAPCELL_ASAP7_75t_R + FIXED ( 50000 50000 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 96 ) + FIXED ( 50000 0 ) N ;
    - throttle + NET throttle + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 96 ) + FIXED ( 60000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M9 ( -12 0 ) ( 12 96 ) + FIXED ( 0 30000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 96 ) + FIXED ( 0 40000 ) E ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( state CLK ) ( u_macro clk ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( state D ) + USE SIGNAL ;
    - throttle ( PIN throttle ) ( state QN ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
