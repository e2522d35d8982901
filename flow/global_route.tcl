# Global route

set start_db 4_cts.odb
set ::clock_tree_built 1
source flow/read_corners.tcl

# Reserve part of each routing layer for the detailed router
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $global_route_adjustment

# Route globally and write the congestion map
pin_access
global_route -congestion_report_file $build/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
set stage_name grt_first
source flow/clock_report.tcl

# Repair slew and capacitance on the routed wires
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_design.rpt

# Repair setup at the slow corner and hold at the fast corner on the routed wires
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
source flow/repair_hold.tcl
if {$level eq "hju_top"} {
  source flow/hju_top.hold.tcl
  mend_hold $hold_mend_cell $hold_margin $hold_mend_rounds -placement
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_timing.rpt
check_placement -verbose

# Time the routed estimate
estimate_parasitics -global_routing
set stage_name grt
source flow/clock_report.tcl
if {$level eq "hju_top"} {
  source flow/clock_balance.tcl
  source flow/hju_top.clocks.tcl
  report_bank_clocks $report.banks.txt
}
report_design_area
report_wire_length -net * -global_route -summary

write_guides $build/route.guide
write_db $build/5_1_grt.odb
