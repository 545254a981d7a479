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
