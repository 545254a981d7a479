# Replaces a written file's leading comment lines with the given ones, and
# applies each regsub of edits (pattern, replacement) to every line.
proc rewrite_view {path header {edits {}}} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  while {[string match "#*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  foreach {pattern replacement} $edits {
    set lines [lmap line $lines { regsub $pattern $line $replacement }]
  }
  set channel [open $path w]
  puts $channel [join [concat $header $lines] \n]
  close $channel
}

# CELL NAME
# The layouts and the sign-off keep the top eru for every level, and a
# derivative's views get its own cell name here. The view as written moves to
# unrenamed/ beside it for the rename check, and each regsub of edits must
# change exactly one line of the renamed copy.
proc name_view {path cell edits} {
  if {$cell eq "eru"} return
  set original [file join [file dirname $path] unrenamed [file tail $path]]
  file mkdir [file dirname $original]
  file rename -force $path $original
  set input [open $original]
  set output [open $path w]
  fconfigure $input -translation lf
  fconfigure $output -translation lf
  set counts [dict create]
  while {[gets $input line] >= 0} {
    foreach {pattern replacement} $edits {
      if {[regsub $pattern $line $replacement line]} {
        dict incr counts $pattern
      }
    }
    puts $output $line
  }
  close $input
  close $output
  foreach {pattern replacement} $edits {
    set count [expr {[dict exists $counts $pattern] ? [dict get $counts $pattern] : 0}]
    if {$count != 1} {
      flow_fail "$path: $count lines match $pattern, expected one"
    }
  }
}

# Sessions on the layout read the SPEF that names its design eru. The reader
# warns on a renamed one, and the warning would hide among real ones.
proc layout_spef {views revision cell corner} {
  if {$cell eq "eru"} {
    return $views/${revision}_$corner.spef
  }
  return $views/unrenamed/${revision}_$corner.spef
}
