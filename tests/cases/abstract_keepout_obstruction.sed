# expect: M3 obstruction enters the keep-out
/^  OBS$/a\
    LAYER M3 ;\
     RECT  180 380 185 385 ;
