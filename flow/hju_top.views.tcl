# hju_top views, one corner a session

set start_db 6_final.odb
set ::clock_tree_built 1
# Read the extraction ahead of the constraints, whose port delays take the register nearest the mean clock arrival
set parasitics_first build/$::env(LEVEL)/final.spef
source flow/read_corners.tcl
set corner $::env(VIEW_CORNER)
file mkdir $build/views

# Write the abstract with the slow view
# The top's netlist and parasitics are those of the final stage, so they are not written again here.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
  puts "views: wrote $build/views/$level.lef"
}

# Time the routed top on extracted parasitics, the banks by their views of this corner
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Report the margin of each lane edge against its port budget
# The port delays count from the register nearest the mean clock arrival at the top's registers, so a neighbor's
# registers may be clocked that much later (setup of an input, hold of an output) or earlier (the other two).
foreach {edge ports} {
  "west inputs" {in*_valid in*_data*}
  "west outputs" {in*_ready}
  "east outputs" {out*_valid out*_data*}
  "east inputs" {out*_ready}
} {
  set found [get_ports $ports]
  set margins {}
  foreach side {max min} {
    if {[string match *inputs $edge]} {
      set paths [find_timing_paths -from $found -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $found -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      error "no timed $side path at the $edge"
    }
    lappend margins [format "%s %.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $worst]
  }
  puts "views: $edge at $corner, [join $margins {, }]"
}

# Write the timing view without the port drivers
# The timing model would otherwise count the driving cell of the clock port into every arc.
# The ports' wires keep the reduction that the first timing made with the port drivers, so the extraction is read
# again after the drivers are removed. Without it, the view's clock-to-output arcs carry the clock port's driver,
# 5 to 14 ps more than the paths that they model.
set_drive 0 [all_inputs]
read_spef -corner $corner $parasitics_first
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
source flow/view_limits.tcl
limit_view_transitions $build/views/${level}_$corner.lib $view_max_transition
puts "views: wrote $build/views/${level}_$corner.lib"
