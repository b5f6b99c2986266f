VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO kedah_esh
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
  PIN a_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.988 0 2.012 0.288 ;
    END
  END a_in
  PIN b_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.988 0 3.012 0.288 ;
    END
  END b_in
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.988 4.712 5.012 5 ;
    END
  END clk
  PIN y_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.712 2.488 10 2.512 ;
    END
  END y_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 1 4 4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  6 1 8 4 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10 5 ;
    LAYER M2 ;
     RECT  0 0 10 5 ;
    LAYER M3 ;
     RECT  0 0 10 5 ;
    LAYER M4 ;
     RECT  0 0 10 5 ;
    LAYER M5 ;
     RECT  0 0 10 5 ;
    LAYER M6 ;
     RECT  0 0 10 5 ;
    LAYER M7 ;
     RECT  0 0 10 5 ;
    LAYER M8 ;
     RECT  0 0 10 5 ;
  END
END kedah_esh

END LIBRARY
