source flow/settings.tcl
source flow/checks.tcl
set abstract $::env(ERU_LEF)
set netlist $::env(ERU_NETLIST)
set cell $::env(ERU_CELL)

# READ BACK
foreach lef $lef_files {
  read_lef $lef
}
read_lef $abstract
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  flow_fail "$abstract holds no macro $cell"
}
read_verilog $netlist
link_design $cell
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "Abstract: %.3f x %.3f um, %d pins" [expr {$width / double($dbu)}] \
  [expr {$height / double($dbu)}] [llength [$master getMTerms]]]

# PINS AND PORTS
set ports [dict create]
foreach term [$block getBTerms] {
  dict set ports [$term getName] [$term getIoType]
}
set supplies {}
set failures {}
foreach term [$master getMTerms] {
  set name [$term getName]
  if {![llength [$term getMPins]]} {
    lappend failures "pin $name has no shape"
  }
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getSigType]
    continue
  }
  if {![dict exists $ports $name]} {
    lappend failures "pin $name is no port of the netlist"
  } elseif {[dict get $ports $name] ne [$term getIoType]} {
    lappend failures "pin $name is [$term getIoType], its port [dict get $ports $name]"
  }
  dict unset ports $name
}
foreach name [dict keys $ports] {
  lappend failures "port $name has no pin"
}
foreach type {POWER GROUND} {
  if {$type ni $supplies} {
    lappend failures "no $type pin"
  }
}

# KEEP-OUT
set keep_x0 [expr {$width - round($keepout_size * $dbu)}]
set keep_y0 [expr {$height - round($keepout_size * $dbu)}]
proc in_keepout {box} {
  expr {[$box xMax] > $::keep_x0 && [$box yMax] > $::keep_y0}
}
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[in_keepout $box]} {
        lappend failures "pin [$term getName] enters the keep-out"
      }
    }
  }
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in $keepout_layers && [in_keepout $box]} {
    lappend failures "[$layer getName] obstruction enters the keep-out"
  }
}

foreach failure [lsort -unique $failures] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  flow_fail "[llength [lsort -unique $failures]] faults in $abstract"
}
puts "Abstract: pins match the netlist's ports, supplies present, keep-out free"
