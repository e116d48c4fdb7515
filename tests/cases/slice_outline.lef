VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lsq_slice
  FOREIGN lsq_slice 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 170.478 BY 106.92 ;
  SYMMETRY X Y ;
END lsq_slice

END LIBRARY
