VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 600 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - capt_data_s1\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 2160 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 8000 2160 ) FS ;
    - hold2 NAND2x1_ASAP7_75t_R + PLACED ( 13000 2160 ) FS ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 20000 2160 ) FS ;
    - flag_s1\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 34000 2160 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 38000 2160 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 20012 0 ) N ;
    - s_capt_tdata[0] + NET s_capt_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 3012 10000 ) S ;
    - m_flag_tdata[0] + NET m_flag_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 34012 0 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( capt_data_s1\[0\] CLK ) ( flag_s1\[0\] CLK ) ;
    - s_capt_tdata[0] ( PIN s_capt_tdata[0] ) ( capt_data_s1\[0\] D ) ;
    - captured ( capt_data_s1\[0\] QN ) ( hold1 A ) ( hold2 A ) ( hold2 B ) ;
    - held ( hold1 Y ) ( flag_s1\[0\] D ) ;
    - m_flag_tdata[0] ( flag_s1\[0\] QN ) ( PIN m_flag_tdata[0] ) ;
END NETS
END DESIGN
