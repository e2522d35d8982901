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
