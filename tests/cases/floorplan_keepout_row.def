# expect: keep-out: row ROW_1429 enters the keep-out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 195156 389070 ) ;
ROW ROW_1429 asap7sc7p5t 1080 386100 N DO 3574 BY 1 STEP 54 0 ;
END DESIGN
