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

# Latest and earliest clock arrival over the register and macro clock pins of the core clock
proc arrival_span {pins} {
  set latest -1e30
  set earliest 1e30
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path $vertex max]
    set early [sta::vertex_worst_arrival_path $vertex min]
    if {$late eq "NULL" || $early eq "NULL"} continue
    set latest [expr {max($latest, [$late arrival])}]
    set earliest [expr {min($earliest, [$early arrival])}]
  }
  return [list [sta::time_sta_ui $earliest] [sta::time_sta_ui $latest]]
}
set register_pins {}
set macro_pins {}
foreach pin [sta::all_registers -clock_pins -clocks [get_clocks clk]] {
  set cell [get_cells -of_objects $pin]
  if {[string match fake* [get_property [get_lib_cells -of_objects $cell] name]]} {
    lappend macro_pins $pin
  } else {
    lappend register_pins $pin
  }
}
set file [open $report.clock.txt w]
lassign [arrival_span $register_pins] earliest latest
puts $file [format "registers %d clock arrival %.1f to %.1f ps" [llength $register_pins] $earliest $latest]
puts [format "clock: registers %d, clk arrival %.1f to %.1f ps" [llength $register_pins] $earliest $latest]
if {[llength $macro_pins]} {
  lassign [arrival_span $macro_pins] earliest latest
  puts $file [format "macros %d clock arrival %.1f to %.1f ps" [llength $macro_pins] $earliest $latest]
  puts [format "clock: macro pins %d, clk arrival %.1f to %.1f ps" [llength $macro_pins] $earliest $latest]
}
close $file
