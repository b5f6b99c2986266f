VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kedah_esh ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3666 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 3666 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 118650 N DO 3666 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_bank0.u_tunnel_state.u_macro fakeram7_2048x39 + FIXED ( 20000 2000 ) N + HALO 1000 1000 1000 1000 ;
    - u_bank0.u_heap.u_ram_even.u_macro fakeregfile_64x64 + FIXED ( 60000 90000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 8000 5000 ) N ;
    - rebuffer1 INVx1_ASAP7_75t_L + PLACED ( 6000 5270 ) FS ;
    - rebuffer2 INVx1_ASAP7_75t_L + PLACED ( 7000 5270 ) FS ;
    - spare_0_0_flop_1 SDFHx1_ASAP7_75t_R + FIXED ( 20520 1080 ) N ;
    - spare_0_0_tielo_1 TIELOx1_ASAP7_75t_R + PLACED ( 5022 1350 ) FS ;
    - spare_0_0_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 5184 1350 ) FS ;
    - u_config.u_revision.g_bit\[0\].u_tie_high TIEHIx1_ASAP7_75t_R + FIXED ( 60000 1080 ) N ;
    - u_config.u_revision.g_bit\[0\].u_tie_low TIELOx1_ASAP7_75t_R + FIXED ( 60216 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - bl1_valid + NET bl1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + PLACED ( 90012 144 ) N ;
    - bl0_valid + NET bl0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + PLACED ( 110012 144 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + PLACED ( 144 60012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + PLACED ( 144 50012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + PLACED ( 144 40012 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + PLACED ( 144 30012 ) N ;
END PINS
NETS 7 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - link_0 ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( rebuffer1 A ) + USE SIGNAL ;
    - net1 ( rebuffer1 Y ) ( rebuffer2 A ) + USE SIGNAL ;
    - net2 ( rebuffer2 Y ) ( flop_b SE ) + USE SIGNAL ;
    - spare_0_0_tie_low ( spare_0_0_tielo_1 L ) ( spare_0_0_flop_1 D ) ( spare_0_0_nand2_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
