VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kedah_esh ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
PINS 6 ;
    - a_in + NET a_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 288 )
        + PLACED ( 2000 0 ) N ;
    - b_in + NET b_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 288 )
        + PLACED ( 3000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 288 )
        + PLACED ( 5000 5000 ) S ;
    - y_out + NET y_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 288 )
        + PLACED ( 10000 2500 ) E ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M9 2000 + SHAPE STRIPE ( 3000 1000 ) ( 3000 4000 ) ;
    - VSS ( * VSS )
      + ROUTED M9 2000 + SHAPE STRIPE ( 7000 1000 ) ( 7000 4000 ) ;
END SPECIALNETS
END DESIGN
