VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN keepout_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 100800 100800 FS DO 1666 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 100800 104580 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 100800 891720 FS DO 1041 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 100800 895500 N DO 1041 BY 1 STEP 480 0 ;
END DESIGN
