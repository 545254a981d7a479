source flow/settings.tcl
source flow/checks.tcl
source flow/views.tcl
set_thread_count $threads
set layout $::env(ERU_LAYOUT)
set views $::env(ERU_VIEWS)
set revision $::env(ERU_REVISION)
set corner $::env(ERU_CORNER)
set cell $::env(ERU_CELL)
set spef [layout_spef $views $revision $cell $corner]

# DESIGN
# One corner a session, because with two loaded the fast model takes the slow
# corner's clock-to-output and hides hold misses at the top.
read_db $layout/6_final.odb
define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}
read_spef -corner $corner $spef

# CONSTRAINTS
# The run-time copy without set_driving_cell, since the model would count the
# block's assumed driver into every input arc, the clock's too. The port
# budgets pick their reference register from the clock arrivals, so the SPEF
# is read first, and again after the constraints' set_load.
set ::clock_tree_built 1
read_sdc_strict $::env(ERU_SDC)
read_spef -corner $corner $spef

# MODEL
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -scene $corner -library_name ${revision}_$corner -cell_name $cell \
  $views/${revision}_$corner.lib

# UNRENAMED MODEL
# A derivative's model is written a second time under the layout's name eru,
# for the rename check.
if {$cell ne "eru"} {
  file mkdir $views/unrenamed
  write_timing_model -scene $corner -library_name ${revision}_$corner -cell_name eru \
    $views/unrenamed/${revision}_$corner.lib
}
