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
# The four channels share 42.2 um. Global routing overflowed beside way 2's
# pins where the key macros meet with key channels of 14.4 and 15.1 um (runs
# r15, r19, r20), so the key channels keep the base's width, 16.3 um, and the
# context channels, which carry at most 85 upright nets against about 300,
# give up the rest.
set ctx_channel_width 4.8
set min_channel_width 4.8

# PINS
# At the 0.273 um side pitch the router ran other nets' M4 beside the pins
# (run r17), so the side pins get a guard (runs r17 to r19).
set side_pin_guard 0.5

# ROUTING
# After repair on the global routes, cells crowd way 2's pins where the key
# macros meet, more than in the base, whose cells have 15% more room. M3 keeps
# less in reserve than the base's 0.2 (run r21).
set route_adjustments {M2 0.5 M3 0.15 M4 0.2 M5 0.25 M6 0.1 M7 0.25}

# SPARE CELLS
# The context channels' 2.6 um of rows hold their taps and the SRAM pins' hold
# buffers, and the key channels have no tracks to spare (runs r19 to r21), so
# the derivative's spares stand in the datapath alone.
set spare_channels {}

# PLACEMENT
# The key compare cells stand in both key channels where the macros meet, and
# the nets between them cross the band there. With the spare groups' placement
# one gcell edge on that line stayed one track over in both global routes
# (run r32), and routability-driven placement spreads them.
set place_options {-routability_driven}
