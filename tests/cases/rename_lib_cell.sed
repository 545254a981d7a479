# expect: still named eru
# view: _slow.lib
s/^  cell ("eru_[a-z_]*") {$/  cell ("eru") {/
