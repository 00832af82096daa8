VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 600 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - chain_s1 SDFHx1_ASAP7_75t_L + PLACED ( 20000 2160 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 4000 2160 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 8000 2160 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 12000 2160 ) FS ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 26000 2160 ) FS ;
    - hold5 BUFx2_ASAP7_75t_R + PLACED ( 30000 2160 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 20012 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 3012 10000 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 6012 10000 ) S ;
    - s_capt_tdata[0] + NET s_capt_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 9012 10000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 34012 0 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( chain_s1 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( hold1 A ) ( hold3 A ) ;
    - scan_en ( PIN scan_en ) ( chain_s1 SE ) ;
    - s_capt_tdata[0] ( PIN s_capt_tdata[0] ) ( chain_s1 D ) ;
    - hold_net1 ( hold1 Y ) ( hold2 A ) ;
    - hold_net2 ( hold2 Y ) ( chain_s1 SI ) ;
    - open_end ( hold3 Y ) ;
    - loop_a ( hold4 Y ) ( hold5 A ) ;
    - loop_b ( hold5 Y ) ( hold4 A ) ;
    - scan_out[0] ( chain_s1 QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
