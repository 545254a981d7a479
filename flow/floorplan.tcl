source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

# DESIGN
foreach lef $lef_files {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $synth_netlist
link_design eru
read_sdc_strict $func_sdc
check_unconstrained 2_floorplan
source $kit/setRC.tcl
set_dont_use $dont_use_cells

# OUTLINE
# The core is snapped to whole sites and rows, and the margin to both.
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} break
}
set dbu [[ord::get_db] getDbuPerMicron]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set core_sites [expr {round($core_width / $site_width)}]
set core_rows [expr {round($core_height / $row_height)}]
set core_ux [expr {$core_margin + $core_sites * $site_width}]
set core_uy [expr {$core_margin + $core_rows * $row_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_margin $core_margin $core_ux $core_uy]
source $kit/openRoad/make_tracks.tcl
puts [format "Outline: die %.3f x %.3f um, core %d sites x %d rows" $die_ux $die_uy $core_sites $core_rows]

# MACROS
source flow/macros.tcl
check_macros

# KEEP-OUT
set keepout [list [expr {$die_ux - $keepout_size}] [expr {$die_uy - $keepout_size}] $die_ux $die_uy]
source flow/keepout.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

# TAPS
# Rows are cut around the macros with a halo, and each row piece gets a tap at
# both ends, so the short rows in the SRAM channels have taps too.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source flow/io_pins.tcl

# POWER GRID
source flow/pdn.tcl
check_supplies 2_floorplan

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
