# expect: layers: shapes on M8, above M7
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 195156 389070 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 800 + SHAPE STRIPE ( 1080 100000 ) ( 160000 100000 ) ;
END SPECIALNETS
END DESIGN
