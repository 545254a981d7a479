# expect: pin VDD enters the keep-out
/^  PIN VDD$/,/^  END VDD$/{
  /^      LAYER M7 ;$/a\
        RECT  190 380 190.544 390 ;
}
