VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_macro fakeram7_256x32 + FIXED ( 50000 10000 ) W ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 49000 9000 ) FS ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 20000 2160 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 50012 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M8 ( -40 0 ) ( 40 100 ) + FIXED ( 0 50016 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -16 0 ) ( 16 100 ) + FIXED ( 100000 50016 ) W ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_flop CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_inv A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop QN ) ;
END NETS
END DESIGN
