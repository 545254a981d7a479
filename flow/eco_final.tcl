source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

# The spliced DEF is the revision's layout: its database and netlist are read
# back from it, with nothing changed.
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(ERU_DEF)
write_db $::env(ERU_OUT).odb
write_verilog $::env(ERU_OUT).v
