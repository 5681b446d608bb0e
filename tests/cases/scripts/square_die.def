VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400000 2400300 ) ;
ROW ROW_0 CoreSite 4800 0 N DO 4980 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 2396520 FS DO 4980 BY 1 STEP 480 0 ;
END DESIGN
