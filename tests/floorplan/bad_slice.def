VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN band_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
ROW ROW_0 asap7sc7p5t 540 270 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 540 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 20790 N DO 380 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- u_line fakeregfile_32x46 + PLACED ( 540 2700 ) N ;
- near_line BUFx2_ASAP7_75t_L + PLACED ( 6804 5400 ) N ;
- first SDFHx1_ASAP7_75t_L + PLACED ( 12960 270 ) N ;
- plain DFFHQNx1_ASAP7_75t_L + PLACED ( 16200 270 ) N ;
- second SDFHx1_ASAP7_75t_L + PLACED ( 12960 20790 ) N ;
END COMPONENTS
PINS 5 ;
- band_in_valid + NET band_in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 21588 10000 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 21584 12000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 21588 14000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 21588 15000 ) N ;
- spare_out + NET spare_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 21588 16000 ) N ;
END PINS
NETS 5 ;
- band_in_valid ( PIN band_in_valid ) ( near_line A ) ;
- clk ( PIN clk ) ( first CLK ) ( plain CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( first SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
- spare_out ( PIN spare_out ) ;
END NETS
END DESIGN
