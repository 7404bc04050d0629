VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO handoff_case_top
  FOREIGN handoff_case_top 0 0 ;
  CLASS BLOCK ;
  SIZE 60 BY 40 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.988 0 30.012 0.096 ;
    END
  END clk_core
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.988 0.084 20.012 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  59.916 19.988 60 20.012 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  10.0 2.0 11.6 38.0 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  20.0 2.0 21.6 38.0 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 60 40 ;
    LAYER M2 ;
     RECT  0 0 60 40 ;
    LAYER M3 ;
     RECT  0 0 60 40 ;
    LAYER M4 ;
     RECT  0 0 60 40 ;
    LAYER M5 ;
     RECT  0 0 60 40 ;
    LAYER M6 ;
     RECT  0 0 60 40 ;
    LAYER M7 ;
     RECT  0 0 60 40 ;
    LAYER M8 ;
     RECT  2.0 10.0 58.0 11.6 ;
  END
END handoff_case_top
END LIBRARY
