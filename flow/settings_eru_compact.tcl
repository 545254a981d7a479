# PATHS
set build_dir build/eru_compact/flow
set report_dir build/eru_compact/flow/reports

# FLOORPLAN
# The widest outline within the die-area goal at an aspect of 1.8 (derivation
# in the plan): 3,526 sites by 1,276 rows.
set core_width 190.404
set core_height 344.52
set max_die_area 66767
# Starting utilization of this outline, with the base's cells and macros.
set target_utilization 54.75

# MACROS
# The four channels share 42.2 um. The context channels are as narrow as the
# flow allows, so the key channels get 15.1 um. With 6.7 um context channels
# the upper key macros' pins overflowed global routing (run r15).
set ctx_channel_width 6.0

# PINS
# At the 0.273 um side pitch the router ran other nets' M4 beside the pins
# (run r17), so the side pins get a guard.
set side_pin_guard 0.5
