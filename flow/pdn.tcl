add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M1 and M2 rails follow the rows, which stop at the keep-out, so no rail or
# via stack enters it. The M7 straps are the block's supply pins, and nothing of
# the grid goes above M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.224 -pitch $m7_pitch -offset 1.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The M6 to M7 vias get a wider cut pitch, because the default V6 arrays stand
# 34 nm apart and break the 45 nm cut spacing of the DRC deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# SRAM GRID
# The SRAMs draw their supply from M4 stripes across their full width. Denser M5
# straps over them carry that current up to M6.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_macro_pitch -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# SUPPLY PINS
# The M7 straps may cross the keep-out, but their pin shapes stop below it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keep_x0 keep_y0 keep_x1 keep_y1
foreach net {VDD VSS} {
  set term [$block findBTerm $net]
  foreach pin [$term getBPins] {
    set shapes {}
    set clipped 0
    foreach box [$pin getBoxes] {
      set y1 [$box yMax]
      if {[$box xMax] > $keep_x0 && $y1 > $keep_y0} {
        set y1 $keep_y0
        set clipped 1
      }
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $y1]
    }
    if {!$clipped} continue
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $term]
    foreach shape $shapes {
      odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus FIRM
  }
}
