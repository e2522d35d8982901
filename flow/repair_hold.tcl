# Hold repair in the functional and the shift mode

# Free the hold buffers of the kit for this repair only
# The platform's fractional-drive rule bars them, and plain buffers would take about twice as many cells.
set hold_cells [get_lib_cells $hold_buffers]
unset_dont_use $hold_cells

# Ask the SRAM inputs for more hold than the other endpoints
# Their clock arrives later once routed than the estimate gives (up to 12 ps at FF in the bank), and their write
# pins lost up to 19 ps of hold from global route to the extracted routing, so the hold uncertainty at their clock
# pins is raised for the repair alone. A pin's uncertainty replaces the clock's, so the setting is the whole of it.
set sram_clock_pins {}
foreach cell [get_cells -quiet -filter "ref_name =~ fake*" *] {
  foreach name {clk rclk wclk} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} {
      lappend sram_clock_pins $pin
    }
  }
}
if {[llength $sram_clock_pins] > 0} {
  set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
  puts "hold: [llength $sram_clock_pins] SRAM clock pins repaired with $sram_hold_uncertainty ps of hold uncertainty"
}

# Repair hold in the functional mode
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose

# Time the shift paths in place of the functional ones for one more repair, then return to the functional mode
# The shift constraints cannot be read on top, because port delays that name a reference pin cannot be replaced.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

if {[llength $sram_clock_pins] > 0} {
  unset_clock_uncertainty -hold $sram_clock_pins
}
set_dont_use $hold_cells
