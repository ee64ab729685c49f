VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_spacing_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 8000 ) ;
NONDEFAULTRULES 1 ;
    - CLOCK_NDR
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
    ;
END NONDEFAULTRULES
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M3 ( -9 -9 ) ( 9 9 )
        + FIXED ( 1000 0 ) N ;
    - sig_in + NET sig_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -9 -9 ) ( 9 9 )
        + FIXED ( 3000 1045 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) + USE CLOCK + NONDEFAULTRULE CLOCK_NDR
      + ROUTED M3 ( 1000 0 ) ( * 1000 )
      NEW M2 ( 1000 1000 ) ( 5000 * )
      NEW M2 ( 1000 1000 ) VIA23 ;
    - sig_in ( PIN sig_in ) + USE SIGNAL
      + ROUTED M2 ( 2000 1045 ) ( 3000 * ) ;
    - far + USE SIGNAL
      + ROUTED M3 ( 1054 500 ) ( * 4000 )
      NEW M2 ( 1054 4000 ) ( 2000 * )
      NEW M2 ( 1054 4000 ) VIA23 ;
END NETS
END DESIGN
