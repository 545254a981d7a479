# expect: outline: aspect 1.154 is outside 1.8 to 2.2
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 260000 300000 ) ;
COMPONENTS 1 ;
    - u_only INVx1_ASAP7_75t_R + PLACED ( 100000 200000 ) N ;
END COMPONENTS
END DESIGN
