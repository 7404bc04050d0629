VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN handoff_case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 2 ;
    - u_block handoff_case_block + FIXED ( 2000 2000 ) N ;
    - u_table fakeram7_256x32 + FIXED ( 30000 2000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 96 )
        + FIXED ( 30000 0 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + FIXED ( 0 20000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + FIXED ( 60000 20000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -18000 ) ( 800 18000 )
        + FIXED ( 10800 20000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -18000 ) ( 800 18000 )
        + FIXED ( 20800 20000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 10800 2000 ) ( 10800 38000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 20800 2000 ) ( 20800 38000 ) ;
END SPECIALNETS
NETS 3 ;
    - clk_core ( PIN clk_core ) ( u_block clk_core ) ( u_table clk ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_block data_in ) + USE SIGNAL ;
    - data_out ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
