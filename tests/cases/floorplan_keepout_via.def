# expect: keep-out: via VIA34 at (180000 370000) enters the keep-out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 195156 389070 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 180000 300000 ) ( 180000 380000 )
      NEW M4 0 + SHAPE STRIPE ( 180000 370000 ) VIA34 ;
END SPECIALNETS
END DESIGN
