# expect: differs beyond the cell name
# view: _func.sdc
# The core clock at another period, as from a session that lost the level's
# period.
/-name clk_core /s/-period [0-9.]*/-period 833.0000/
