# Floorplan

source flow/read_design.tcl

# Drop the buffers that synthesis added, so placement can buffer by distance
remove_buffers

# Outline, macros, blockages and pins of the level
source flow/$level.floorplan.tcl

# Cut the rows around the macros, then insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap every flop for its scan twin
source flow/scan_replace.tcl

write_db $build/2_1_floorplan.odb
report_design_area
