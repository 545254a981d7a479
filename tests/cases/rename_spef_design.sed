# expect: still named eru
# view: _slow.spef
s/^\*DESIGN ".*"$/*DESIGN "eru"/
