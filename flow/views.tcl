# Abstract and timing views

set start_db $::env(VIEW_STAGE).odb
source flow/read_design.tcl
file mkdir $build/views

# Write the abstract with every used layer blocked
write_abstract_lef -bloat_occupied_layers $build/views/$level.lef

# Write the slow view without the port drivers
# The timing model would otherwise count the driving cell of the clock port into every arc.
set_drive 0 [all_inputs]
estimate_parasitics -placement
write_timing_model -library_name ${level}_slow -cell_name $level $build/views/${level}_slow.lib
