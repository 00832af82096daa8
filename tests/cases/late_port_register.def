VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 600 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - capt_data_s1\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 2160 ) FS ;
    - core_a DFFHQNx1_ASAP7_75t_L + PLACED ( 8000 2160 ) FS ;
    - core_b DFFHQNx1_ASAP7_75t_L + PLACED ( 13000 2160 ) FS ;
    - core_c DFFHQNx1_ASAP7_75t_L + PLACED ( 18000 2160 ) FS ;
    - clock_delay_0 BUFx2_ASAP7_75t_L + PLACED ( 24000 2160 ) FS ;
    - clock_delay_1 BUFx2_ASAP7_75t_L + PLACED ( 25000 2160 ) FS ;
    - clock_delay_2 BUFx2_ASAP7_75t_L + PLACED ( 26000 2160 ) FS ;
    - clock_delay_3 BUFx2_ASAP7_75t_L + PLACED ( 27000 2160 ) FS ;
    - clock_delay_4 BUFx2_ASAP7_75t_L + PLACED ( 28000 2160 ) FS ;
    - clock_delay_5 BUFx2_ASAP7_75t_L + PLACED ( 29000 2160 ) FS ;
    - clock_delay_6 BUFx2_ASAP7_75t_L + PLACED ( 30000 2160 ) FS ;
    - clock_delay_7 BUFx2_ASAP7_75t_L + PLACED ( 31000 2160 ) FS ;
    - flag_s1\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 34000 2160 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 20012 0 ) N ;
    - s_capt_tdata[0] + NET s_capt_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 3012 10000 ) S ;
    - m_flag_tdata[0] + NET m_flag_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 34012 0 ) N ;
END PINS
NETS 15 ;
    - clk ( PIN clk ) ( capt_data_s1\[0\] CLK ) ( core_a CLK ) ( core_b CLK ) ( core_c CLK ) ( clock_delay_0 A ) ;
    - late_clock_0 ( clock_delay_0 Y ) ( clock_delay_1 A ) ;
    - late_clock_1 ( clock_delay_1 Y ) ( clock_delay_2 A ) ;
    - late_clock_2 ( clock_delay_2 Y ) ( clock_delay_3 A ) ;
    - late_clock_3 ( clock_delay_3 Y ) ( clock_delay_4 A ) ;
    - late_clock_4 ( clock_delay_4 Y ) ( clock_delay_5 A ) ;
    - late_clock_5 ( clock_delay_5 Y ) ( clock_delay_6 A ) ;
    - late_clock_6 ( clock_delay_6 Y ) ( clock_delay_7 A ) ;
    - late_clock_7 ( clock_delay_7 Y ) ( flag_s1\[0\] CLK ) ;
    - s_capt_tdata[0] ( PIN s_capt_tdata[0] ) ( capt_data_s1\[0\] D ) ;
    - captured ( capt_data_s1\[0\] QN ) ( core_a D ) ;
    - stage_a ( core_a QN ) ( core_b D ) ;
    - stage_b ( core_b QN ) ( core_c D ) ;
    - stage_c ( core_c QN ) ( flag_s1\[0\] D ) ;
    - m_flag_tdata[0] ( flag_s1\[0\] QN ) ( PIN m_flag_tdata[0] ) ;
END NETS
END DESIGN
