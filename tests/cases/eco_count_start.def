# start of the count cases: two cells and one fill cell
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 195156 389070 ) ;
COMPONENTS 3 ;
    - u_kept INVx2_ASAP7_75t_R + PLACED ( 100000 300000 ) N ;
    - u_moved NAND2xp5_ASAP7_75t_R + PLACED ( 100540 300000 ) N ;
    - FILLER_0_10 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 101080 300000 ) N ;
END COMPONENTS
END DESIGN
