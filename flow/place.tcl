# Global placement

set start_db 2_2_pdn.odb
source flow/read_design.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# Place the cells, timing driven
global_placement -density $place_density -timing_driven -pad_left $cell_padding -pad_right $cell_padding

# Drop the partial blockages of the pin channels, which only guide global placement
# The legalizer takes every blockage as hard and would clear the channels of the address and data registers.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Add the spare cells and keep the revision pairs
source flow/spares.tcl

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Buffer every signal port, so that each port drives or is driven by one buffer beside its pin
# Ports under case analysis are skipped by buffer_ports, so the functional mode's settings are lifted first.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]

# Buffer long and high-fanout nets, then legalize
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {1000 400}
check_placement -verbose

# Fix the spares and the revision pairs where they were legalized
# FIRM keeps them out of every later legalization, which would otherwise push them aside for new buffers.
set firm 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [string match *u_revision.* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr firm
  }
}
puts "spares: $firm spare and revision cells fixed in place"

# Time the placed design with ideal clocks, scan shift held off again
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set stage_name place
source flow/report_paths.tcl

write_db $build/3_place.odb

# Estimate congestion by global routing, kept out of the checkpoint
global_route -verbose -allow_congestion -congestion_report_file $build/reports/place_congestion.rpt
report_wire_length -net * -global_route -summary

# Draw the placed layout with the Python that has KLayout's module
write_def $build/3_place.def
if {[info exists ::env(PYTHON_EXE)]} {
  exec $::env(PYTHON_EXE) flow/save_image.py $build/3_place.def $build/reports/place.png {*}$image_size \
    $tech_lef {*}$cell_lefs {*}$sram_lefs {*}$macro_lefs
} else {
  puts "image: PYTHON_EXE is not set, so no picture was drawn"
}
