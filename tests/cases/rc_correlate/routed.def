VERSION 5.8 ;
DESIGN rc_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 3 ;
- net_a ( u1 Y ) ( u2 A )
  + ROUTED M2 ( 1000 1000 ) ( 31000 * ) VIA23
    NEW M3 ( 31000 1000 ) ( * 21000 ) ;
- net_b ( u3 Y ) ( u4 A )
  + ROUTED M4 ( 2000 5000 ) ( 42000 * ) ;
- net_c ( u5 Y ) ( u6 A )
  + ROUTED M2 ( 0 0 ) ( 5000 * ) ;
END NETS
END DESIGN
