VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cta_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 182 BY 57 ;
END cta_slice

MACRO cta_elig
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 182 BY 39 ;
END cta_elig

END LIBRARY
