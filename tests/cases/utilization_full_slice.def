VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsq_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - cell0_0 BUFx4_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - cell0_1 BUFx4_ASAP7_75t_R + PLACED ( 918 540 ) N ;
    - cell0_2 BUFx4_ASAP7_75t_R + PLACED ( 1296 540 ) N ;
    - cell0_3 BUFx4_ASAP7_75t_R + PLACED ( 1674 540 ) N ;
    - cell0_4 BUFx4_ASAP7_75t_R + PLACED ( 2052 540 ) N ;
    - cell0_5 BUFx4_ASAP7_75t_R + PLACED ( 2430 540 ) N ;
    - cell0_6 BUFx4_ASAP7_75t_R + PLACED ( 2808 540 ) N ;
    - cell0_7 BUFx4_ASAP7_75t_R + PLACED ( 3186 540 ) N ;
    - cell0_8 BUFx4_ASAP7_75t_R + PLACED ( 3564 540 ) N ;
    - cell0_9 BUFx4_ASAP7_75t_R + PLACED ( 3942 540 ) N ;
    - cell0_10 BUFx4_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - cell0_11 BUFx4_ASAP7_75t_R + PLACED ( 4698 540 ) N ;
    - cell1_0 BUFx4_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - cell1_1 BUFx4_ASAP7_75t_R + PLACED ( 918 810 ) FS ;
    - cell1_2 BUFx4_ASAP7_75t_R + PLACED ( 1296 810 ) FS ;
    - cell1_3 BUFx4_ASAP7_75t_R + PLACED ( 1674 810 ) FS ;
    - cell1_4 BUFx4_ASAP7_75t_R + PLACED ( 2052 810 ) FS ;
    - cell1_5 BUFx4_ASAP7_75t_R + PLACED ( 2430 810 ) FS ;
    - cell1_6 BUFx4_ASAP7_75t_R + PLACED ( 2808 810 ) FS ;
    - cell1_7 BUFx4_ASAP7_75t_R + PLACED ( 3186 810 ) FS ;
    - cell1_8 BUFx4_ASAP7_75t_R + PLACED ( 3564 810 ) FS ;
    - cell1_9 BUFx4_ASAP7_75t_R + PLACED ( 3942 810 ) FS ;
    - cell1_10 BUFx4_ASAP7_75t_R + PLACED ( 4320 810 ) FS ;
    - cell1_11 BUFx4_ASAP7_75t_R + PLACED ( 4698 810 ) FS ;
END COMPONENTS
END DESIGN
