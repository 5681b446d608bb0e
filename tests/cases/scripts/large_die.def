VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240000 2491020 ) ;
ROW ROW_0 CoreSite 4800 0 N DO 6730 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 2487240 FS DO 6730 BY 1 STEP 480 0 ;
END DESIGN
