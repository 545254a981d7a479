# expect: outline: die area 79488 um2 is over 78552 um2
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 198720 400000 ) ;
COMPONENTS 1 ;
    - u_only INVx1_ASAP7_75t_R + PLACED ( 100000 200000 ) N ;
END COMPONENTS
END DESIGN
