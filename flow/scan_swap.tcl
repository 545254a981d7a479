set block [ord::get_db_block]
set swapped 0

# DFFHQNx2_ASAP7_75t_L becomes SDFHx2_ASAP7_75t_L. The reset synchronizers'
# release flops have an asynchronous reset, which no scan flop offers, and stay.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    flow_fail "no scan twin for [$inst getName] ($master)"
  }
  # The twin has two pins more than the flop, so the flop is rebuilt under its
  # own name rather than swapped. SE and SI stay open until the chains are stitched.
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "Scan: $swapped flops rebuilt as scan flops"
