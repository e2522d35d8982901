# Clock and timing summary of a stage

set report $build/reports/$stage_name

# Report slack at both corners and the tree's latency and skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $report.paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack >> $report.paths.txt

# Rising clock arrival at a pin for each corner and side, as {corner side} time
proc corner_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} continue
      dict set found [list $corner $side] [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  return $found
}

# Earliest and latest arrival at each corner over a list of pins
proc arrival_spans {pins} {
  set spans {}
  foreach pin $pins {
    dict for {key time} [corner_arrivals $pin] {
      lassign $key corner side
      if {![dict exists $spans $corner]} {
        dict set spans $corner [list $time $time]
      }
      lassign [dict get $spans $corner] earliest latest
      dict set spans $corner [list [expr {min($earliest, $time)}] [expr {max($latest, $time)}]]
    }
  }
  return $spans
}

# Report the core clock's arrival span at registers and SRAM clock pins
set register_pins {}
set macro_pins {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set cell [get_cells -of_objects $pin]
  if {[string match fake* [get_property [get_lib_cells -of_objects $cell] name]]} {
    lappend macro_pins $pin
  } else {
    lappend register_pins $pin
  }
}
set file [open $report.clock.txt w]
foreach {label pins} [list registers $register_pins "SRAM clock pins" $macro_pins] {
  dict for {corner span} [arrival_spans $pins] {
    lassign $span earliest latest
    set line [format "clock: %s %d at %s, clk arrival %.1f to %.1f ps, spread %.1f ps" $label [llength $pins] $corner \
      $earliest $latest [expr {$latest - $earliest}]]
    puts $line
    puts $file $line
  }
}

# Report the registers' mean late arrival at each corner, which the top balances its own registers against
set sums {}
set counts {}
foreach pin $register_pins {
  dict for {key time} [corner_arrivals $pin] {
    lassign $key corner side
    if {$side ne "max"} continue
    dict incr counts $corner
    dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
  }
}
dict for {corner sum} $sums {
  set line [format "clock: registers mean late arrival at %s %.1f ps" $corner [expr {$sum / [dict get $counts $corner]}]]
  puts $line
  puts $file $line
}
close $file
