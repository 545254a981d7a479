set block [ord::get_db_block]
set reach [expr {round($clock_sibling_reach * [$block getDbUnitsPerMicron])}]

proc net_loads {net} {
  lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }
}

proc is_clock_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# A trunk buffer drives other clock buffers alone, never a register, a gate or a port.
proc is_trunk_buffer {inst} {
  set net [[$inst findITerm Y] getNet]
  if {![is_clock_buffer $inst] || $net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach term [net_loads $net] {
    if {![is_clock_buffer [$term getInst]]} {
      return 0
    }
  }
  return 1
}

# SIBLINGS
# From each clock's root down, a trunk buffer that stands within reach of a
# sibling of the same cell hands its loads to that sibling and goes. The net
# above then splits one level further down.
set merged 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set todo [list [[$block findBTerm [get_full_name $source]] getNet]]
    while {[llength $todo]} {
      set todo [lassign $todo net]
      set kept {}
      foreach term [net_loads $net] {
        set inst [$term getInst]
        if {![is_clock_buffer $inst]} continue
        set sibling ""
        if {[is_trunk_buffer $inst]} {
          lassign [$inst getLocation] x y
          foreach other $kept {
            if {[[$other getMaster] getName] ne [[$inst getMaster] getName] || ![is_trunk_buffer $other]} continue
            lassign [$other getLocation] other_x other_y
            if {abs($x - $other_x) + abs($y - $other_y) <= $reach} {
              set sibling $other
              break
            }
          }
        }
        if {$sibling eq ""} {
          lappend kept $inst
          continue
        }
        set output [[$inst findITerm Y] getNet]
        set target [[$sibling findITerm Y] getNet]
        foreach load [net_loads $output] {
          $load disconnect
          $load connect $target
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr merged
      }
      foreach inst $kept {
        lappend todo [[$inst findITerm Y] getNet]
      }
    }
  }
}
puts "Clock trunk: $merged buffers merged into a sibling within $clock_sibling_reach um"
