# expect: keep-out: cell u_stray lies in the keep-out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 195156 389070 ) ;
COMPONENTS 1 ;
    - u_stray INVx1_ASAP7_75t_R + PLACED ( 180000 370000 ) N ;
END COMPONENTS
END DESIGN
