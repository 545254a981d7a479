source flow/settings.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(ERU_DEF)

# Cells, macros and pins, with the M7 straps alone of the grid.
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ne "M7"} {
    lappend options -display_option [list Layers/[$layer getName] 0]
  }
}
save_image -resolution 0.2 {*}$options [file normalize $::env(ERU_IMAGE)]
