# Timing summary by path group

set report $build/reports/$stage_name
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $report.paths.txt
report_checks -path_delay min -group_path_count 5 >> $report.paths.txt

# Name a register group by its instance without bit index and flop type
proc register_group {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]*$} $name {} name
  regsub -all {\\?\[\d+\\?\]} $name {[*]} name
  regsub {\$_[A-Z0-9_]+$} $name {} name
  return $name
}

# Count the cells after the start register, buffers included
proc logic_levels {path_end} {
  set levels 0
  foreach point [lrange [get_property $path_end points] 1 end] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr levels
    }
  }
  return $levels
}

# Group the worst path to each of the 2,000 worst endpoints by its start and end groups
set groups {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set key [list [register_group [get_property $path_end startpoint]] [register_group [get_property $path_end endpoint]]]
  set slack [get_property $path_end slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 1 [logic_levels $path_end]]
  } else {
    lassign [dict get $groups $key] worst count levels
    dict set groups $key [list $worst [incr count] $levels]
  }
}
set file [open $report.groups.txt w]
puts $file [format "%-56s %-56s %6s %9s %6s" start end levels slack_ps paths]
set shown 0
foreach key [dict keys $groups] {
  lassign [dict get $groups $key] slack count levels
  lassign $key start end
  puts $file [format "%-56s %-56s %6d %9.1f %6d" $start $end $levels $slack $count]
  if {[incr shown] == 10} break
}
close $file
puts "timing: worst path groups in $report.groups.txt"
