# expect: keep-out: M2 wire at (1080 386235) enters the keep-out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 195156 389070 ) ;
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1080 386235 ) ( 194076 386235 ) ;
END SPECIALNETS
END DESIGN
