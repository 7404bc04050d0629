VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO handoff_case_block
  FOREIGN handoff_case_block 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.988 0 10.012 0.096 ;
    END
  END clk_core
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.988 0.084 10.012 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 9.988 20 10.012 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  5.0 1.0 5.544 19.0 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  10.4 1.0 10.944 19.0 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 20 ;
    LAYER M2 ;
     RECT  0 0 20 20 ;
    LAYER M3 ;
     RECT  0 0 20 20 ;
    LAYER M4 ;
     RECT  0 0 20 20 ;
    LAYER M5 ;
     RECT  0 0 20 20 ;
    LAYER M6 ;
     RECT  0 0 20 20 ;
  END
END handoff_case_block
END LIBRARY
