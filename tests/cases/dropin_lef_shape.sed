# view: .lef
# expect: abstract: pin in_valid differs
s/^        RECT  0 172.368 0.084 172.392 ;$/        RECT  0 172.608 0.084 172.632 ;/
