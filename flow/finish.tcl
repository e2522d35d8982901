# Fill and final database

set start_db 5_3_eco.odb
set ::clock_tree_built 1
source flow/read_corners.tcl

# Fill the empty sites and tie every new supply pin
filler_placement $fill_cells
check_placement -verbose
global_connect

# Write the final database, DEF and netlist ahead of extraction, which drops the router's patches
write_db $build/6_final.odb
file copy -force $build/6_final.odb $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Time the routed design on extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
set stage_name final
source flow/clock_report.tcl
if {$level eq "hju_top"} {
  source flow/clock_balance.tcl
  source flow/hju_top.clocks.tcl
  report_bank_clocks $report.banks.txt
}
report_check_types -max_slew -max_capacitance -violators
report_design_area

# Draw the routed layout
set picture_size {500 600}
if {$level eq "hju_top"} {
  set picture_size $image_size
}
exec $::env(PYTHON_EXE) flow/save_image.py $build/final.def $build/reports/final.png {*}$picture_size \
  $tech_lef {*}$cell_lefs {*}$sram_lefs {*}$macro_lefs
