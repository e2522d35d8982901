# Hold repair in the functional and the shift mode

# Free the hold buffers of the kit for this repair only
# The platform's fractional-drive rule bars them, and plain buffers would take about twice as many cells.
set hold_cells [get_lib_cells $hold_buffers]
unset_dont_use $hold_cells

# Repair hold in the functional mode
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose

# Time the shift paths in place of the functional ones for one more repair, then return to the functional mode
# The shift constraints cannot be read on top, because port delays that name a reference pin cannot be replaced.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_dont_use $hold_cells
