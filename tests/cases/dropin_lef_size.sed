# view: .lef
# expect: abstract: size 198.72 x 395.82
s/^  SIZE 198.72 BY 395.28 ;$/  SIZE 198.72 BY 395.82 ;/
