VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 576180 288090 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 10000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 286740 N DO 10000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_slice0 lsq_slice + FIXED ( 1080 128000 ) N ;
    - u_slice1 lsq_slice + FIXED ( 191558 128000 ) N ;
    - u_slice2 lsq_slice + FIXED ( 1080 1080 ) N ;
    - u_slice3 lsq_slice + FIXED ( 191558 1080 ) N ;
END COMPONENTS
END DESIGN
