VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsq_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 5400 540 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 5400 810 ) FS ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1008 10758 ) S ;
END PINS
NETS 1 ;
    - core_clk ( PIN core_clk ) ( flop0 CLK ) ( flop1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
