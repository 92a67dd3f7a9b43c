VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cta_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 310000 ) ;
ROW ROW_0 asap7sc7p5t 216 270 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 216 307800 N DO 4400 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- u_slice0 cta_slice + FIXED ( 55816 250000 ) N ;
- u_slice1 cta_slice + FIXED ( 55816 184000 ) N ;
- u_elig cta_elig + FIXED ( 55816 133000 ) N ;
- u_slice2 cta_slice + FIXED ( 55816 67000 ) N ;
- u_slice3 cta_slice + FIXED ( 55816 1000 ) N ;
END COMPONENTS
END DESIGN
