# Detailed route

set start_db 5_1_grt.odb
set ::clock_tree_built 1
source flow/read_corners.tcl

# Route on the global routing guides
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/logs/route_maze.log \
  -droute_end_iter $router_iterations -drc_report_iter_step 8 -verbose 1
check_antennas -report_file $build/reports/route_antennas.rpt
if {![design_is_routed]} {
  error "route: the design has unrouted nets"
}

report_design_area
write_db $build/5_2_route.odb
