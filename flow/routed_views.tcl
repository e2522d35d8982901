# Views of the routed block, one corner a session

set start_db 6_final.odb
set ::clock_tree_built 1
source flow/read_corners.tcl
set corner $::env(VIEW_CORNER)
file mkdir $build/views

# Write the abstract, netlist and parasitics with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
  write_verilog $build/views/$level.v
  file copy -force $build/final.spef $build/views/$level.spef
}

# Write the timing view on extracted parasitics, without the port drivers
# The timing model would otherwise count the driving cell of the clock port into every arc.
read_spef $build/final.spef
set_drive 0 [all_inputs]
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
source flow/view_limits.tcl
limit_view_transitions $build/views/${level}_$corner.lib $view_max_transition
puts "views: wrote $build/views/${level}_$corner.lib"
