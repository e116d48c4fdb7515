VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsq_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - tap2 TAPCELL_ASAP7_75t_R + PLACED ( 9720 540 ) N ;
    - tap3 TAPCELL_ASAP7_75t_R + PLACED ( 9720 810 ) FS ;
    - fast0 INVx2_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
    - fast1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 540 ) N ;
    - fast2 BUFx4_ASAP7_75t_SL + PLACED ( 3240 540 ) N ;
    - slow0 INVx2_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
    - slow1 NAND2xp5_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
    - slow2 BUFx4_ASAP7_75t_L + PLACED ( 3240 810 ) FS ;
END COMPONENTS
END DESIGN
