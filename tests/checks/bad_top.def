VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 45000 30000 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 45000 30270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_slice0 band_slice + PLACED ( 0 0 ) N ;
    - u_slice1 band_slice + PLACED ( 0 40000 ) N ;
    - u_adapt adaptation + PLACED ( 50000 0 ) N ;
    - fast0 INVx1_ASAP7_75t_SL + PLACED ( 45000 30000 ) N ;
    - fast1 INVx1_ASAP7_75t_SL + PLACED ( 45216 30000 ) N ;
    - fast2 INVx1_ASAP7_75t_SL + PLACED ( 45432 30000 ) N ;
    - fast3 INVx1_ASAP7_75t_SL + PLACED ( 45648 30000 ) N ;
    - slow0 INVx1_ASAP7_75t_R + PLACED ( 45000 30270 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 45324 30270 ) FS ;
END COMPONENTS
END DESIGN
