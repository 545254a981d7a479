# expect: pin in_data[0] has no access point
# Buries the west pin in_data[0] (M4, y 368.256 to 368.28 um) in an M4
# obstruction that reaches 2 um into the block and 0.056 um past the pin on
# either side, with no opening.
/^    LAYER M4 ;$/a\     RECT  0 368.2 2 368.34 ;
