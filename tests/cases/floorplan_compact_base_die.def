# expect: outline: die area 78550 um2 is over 66767 um2
# settings: flow/settings_eru_compact.tcl
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 198720 395280 ) ;
COMPONENTS 1 ;
    - u_only INVx1_ASAP7_75t_R + PLACED ( 100000 200000 ) N ;
END COMPONENTS
END DESIGN
