# expect: utilization: 46.70%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 61990 61990 ) ;
COMPONENTS 1 ;
    - u_key fakeram_256x128 + PLACED ( 2000 2000 ) N ;
END COMPONENTS
END DESIGN
