# Reads one design and one set of constraints and writes the constraints back
# as timing holds them, so that scripts/sdc_exceptions.py can compare two sets
# in one form. The design is a routed layout (ERU_LAYOUT) or a netlist
# (ERU_NETLIST). ERU_SDC lists the files read in order, ERU_SDC_VARS the
# variables (name value ...) that the constraints read, as the sign-off's
# configuration gives them for the mode, and ERU_OUT is the file written.
source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

# The flow's settings set the core period for the flow; the mode's variables
# stand over it here.
foreach {name value} $::env(ERU_SDC_VARS) {
  set ::$name $value
  set ::env($name) $value
}

# DESIGN
if {[info exists ::env(ERU_NETLIST)]} {
  foreach lib $corner_libs(slow) {
    read_liberty $lib
  }
  foreach lef $lef_files {
    read_lef $lef
  }
  read_verilog $::env(ERU_NETLIST)
  link_design eru
} else {
  read_db $::env(ERU_LAYOUT)/6_final.odb
  foreach lib $corner_libs(slow) {
    read_liberty $lib
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(ERU_SDC) {
  read_sdc_strict $sdc
}
write_sdc -digits 4 $::env(ERU_OUT)
puts "Written: $::env(ERU_OUT) from $::env(ERU_SDC)"
