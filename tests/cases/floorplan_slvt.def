# expect: slvt: 66.7% of the cells are SLVT, more than 28%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 195156 389070 ) ;
COMPONENTS 3 ;
    - u_fast_a NAND2xp5_ASAP7_75t_SL + PLACED ( 100000 300000 ) N ;
    - u_fast_b INVx2_ASAP7_75t_SL + PLACED ( 100540 300000 ) N ;
    - u_plain INVx2_ASAP7_75t_R + PLACED ( 101080 300000 ) N ;
END COMPONENTS
END DESIGN
