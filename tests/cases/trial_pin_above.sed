# expect: net in_data[0] is open
# Moves the west pin in_data[0] from M4 to M8, above the trial's routing
# layers M2 to M7, so that no wire can reach it.
/^  PIN in_data\[0\]$/,/^  END in_data\[0\]$/s/LAYER M4 ;/LAYER M8 ;/
