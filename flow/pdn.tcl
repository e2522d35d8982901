# Power grid

set start_db 2_1_floorplan.odb
source flow/read_design.tcl

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid of the level
source flow/$level.pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_2_pdn.odb
