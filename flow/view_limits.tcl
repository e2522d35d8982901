# Transition limit on each pin of a timing view
# write_timing_model gives a pin no max_transition, so a level that reads the view neither repairs nor checks the
# slew at the block's pins, where the block's own cells of the kit meet them and hold its limit. Each input, output
# and clock pin gets the kit's limit (default_max_transition of its Liberty), and the view is rewritten in place.
set view_max_transition 320
proc limit_view_transitions {path limit} {
  set file [open $path]
  set text [read $file]
  close $file
  set lines {}
  set pins 0
  set in_pin 0
  foreach line [split $text \n] {
    lappend lines $line
    if {[regexp {^\s*pin\s*\(} $line]} {
      set in_pin 1
      continue
    }
    if {$in_pin && [regexp {^(\s*)direction\s*:\s*(input|output|inout)\s*;} $line -> indent]} {
      lappend lines "${indent}max_transition : $limit;"
      incr pins
      set in_pin 0
    }
  }
  if {[regexp {max_transition} $text]} {
    error "views: $path carries a max_transition already"
  }
  if {$pins == 0} {
    error "views: no pin direction found in $path"
  }
  set file [open $path.tmp w]
  puts -nonewline $file [join $lines \n]
  close $file
  file rename -force $path.tmp $path
  puts "views: max_transition $limit ps on $pins pins of $path"
}
