VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 600 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_store.read_lane\[0\].column_upper\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 2160 ) FS ;
    - u_inv_a INVx1_ASAP7_75t_L + PLACED ( 10000 2160 ) FS ;
    - u_inv_b INVx1_ASAP7_75t_L + PLACED ( 20000 2160 ) FS ;
    - lane_slice\[0\].u_align.port_a_s5\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 2160 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 20012 0 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_store.read_lane\[0\].column_upper\[0\] CLK ) ( lane_slice\[0\].u_align.port_a_s5\[0\] CLK ) ;
    - select ( u_store.read_lane\[0\].column_upper\[0\] QN ) ( u_inv_a A ) ;
    - middle ( u_inv_a Y ) ( u_inv_b A ) ;
    - lane_input ( u_inv_b Y ) ( lane_slice\[0\].u_align.port_a_s5\[0\] D ) ( u_store.read_lane\[0\].column_upper\[0\] D ) ;
END NETS
END DESIGN
