# Router hook for the routing trial (flow/handoff_trial.tcl).
# pins_without_access INST LOG runs the router's pin access search, keeps what
# it prints in LOG, and returns the names of INST's pins and of the top's ports
# that got no access point, as {pins PINS ports PORTS}. The router prints the
# count of such pins in its summary and, when there are any, names each
# ("No access point for INST/PIN (MASTER)" or "for PIN/PORT"), then stops the
# search with DRT-0073, its list of MASTER/PIN ORIENT: COUNT entries and the
# number of ports that lie on no track. The stage stops when the summary is
# missing, the search fails otherwise, or the names do not add up to the count.
proc pins_without_access {inst_name log} {
  set failed [catch {tee -file $log -quiet {pin_access}} error]
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {#stdCellPinNoAp\s*=\s*(\d+)} $text -> count]} {
    flow_fail "pin access: no count of pins without access in $log"
  }
  if {!$failed} {
    if {$count != 0} {
      flow_fail "pin access: $count pins without access, but the search passed ($log)"
    }
    return {pins {} ports {}}
  }
  if {$error ne "DRT-0073" || ![regexp {\d+ pins have none \(([^)]*)\)} $text -> entries]} {
    flow_fail "pin access failed with '$error', and $log lists no pins without access"
  }
  set master [[[[ord::get_db_block] findInst $inst_name] getMaster] getName]
  set listed 0
  foreach {entry entry_master pin orient number} [regexp -all -inline {(\S+?)/(\S+) (\S+): (\d+)} $entries] {
    if {$entry_master ne $master} {
      flow_fail "pin access: $log lists pins of $entry_master"
    }
    incr listed $number
  }
  set ports_listed 0
  regexp {(\d+) ports lie on no track} $text -> ports_listed
  set pins [lsort -unique [lmap {match pin} [regexp -all -inline "No access point for [string map {[ \\[ ] \\]} $inst_name]/(\\S+) \\(" $text] {set pin}]]
  set ports [lsort -unique [lmap {match port} [regexp -all -inline {No access point for PIN/(\S+?)\.(?:\s|$)} $text] {set port}]]
  if {[llength $pins] != $listed || [llength $ports] != $ports_listed || $listed + $ports_listed != $count} {
    flow_fail "pin access: $count pins without access, but $log names [llength $pins] pins and [llength $ports] ports\
      and lists $listed pins and $ports_listed ports"
  }
  return [list pins $pins ports $ports]
}
