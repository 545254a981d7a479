# expect: line count differs
# view: .lef
# The first obstruction rectangle is lost.
0,/^     RECT /{/^     RECT /d}
