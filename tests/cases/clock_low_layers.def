VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsq_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 5400 540 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 5400 810 ) FS ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1008 10758 ) S ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( clock_buffer A ) + USE CLOCK
      + ROUTED M5 ( 1008 10758 ) ( * 9000 )
      NEW M3 ( 1008 9000 ) ( * 648 )
      NEW M2 ( 1008 648 ) ( 2300 * ) ;
    - leaf_clock ( clock_buffer Y ) ( flop0 CLK ) ( flop1 CLK ) + USE CLOCK
      + ROUTED M2 ( 2500 648 ) ( 5500 * ) ;
END NETS
END DESIGN
