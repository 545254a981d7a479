source flow/settings.tcl
source flow/checks.tcl
source flow/views.tcl
set_thread_count $threads
set layout $::env(ERU_LAYOUT)
set views $::env(ERU_VIEWS)
set revision $::env(ERU_REVISION)
set cell $::env(ERU_CELL)

# DESIGN
read_db $layout/6_final.odb

# EXTRACTION
# The kit's rules hold one model, which sign-off takes for the maximum and the
# minimum RC alike, so one extraction serves the slow and the fast corner.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $views/${revision}_$corner.spef
  name_view $views/${revision}_$corner.spef $cell [list {^\*DESIGN "eru"$} "*DESIGN \"$cell\""]
}
