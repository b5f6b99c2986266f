VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kedah_esh ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 4 ;
    - ring_root BUFx4_ASAP7_75t_R + PLACED ( 6480 8640 ) N ;
    - root BUFx4_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - first DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - second DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 5400 10656 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 6264 10656 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 144 5400 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 10656 5400 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( root A ) + USE SIGNAL ;
    - clk_tree ( root Y ) ( first CLK ) ( second CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( ring_root A ) + USE SIGNAL ;
    - ring_tree ( ring_root Y ) + USE SIGNAL ;
    - d ( PIN d ) ( first D ) + USE SIGNAL ;
    - middle ( first QN ) ( second D ) + USE SIGNAL ;
    - q ( second QN ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN
