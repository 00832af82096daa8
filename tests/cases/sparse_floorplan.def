VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24192 21600 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u1 INVx1_ASAP7_75t_L + PLACED ( 5000 2160 ) FS ;
END COMPONENTS
END DESIGN
