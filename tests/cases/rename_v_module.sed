# expect: still named eru
# view: .v
s/^module eru_[a-z_]* /module eru /
