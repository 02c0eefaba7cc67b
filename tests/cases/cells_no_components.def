VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtx_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 360720 90180 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 6600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 6600 BY 1 STEP 54 0 ;
END DESIGN
