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

# Ask the registers that a hardened block's outputs reach for more hold than the others
# A block's timing view holds one delay for each arc, that of the late analysis at its corner: bank 2's fast view
# gives scan_out[0] 239.3 ps after clk at 12.6 fF, where the bank's own early analysis reads 231.8 ps before
# derating. The top therefore times hold on the paths out of a block later than flat timing does, by 10 ps at FF on
# u_bank2/scan_out[0] (flat -12.7 ps, the top's own timing -2.9 ps). Each register clock pin that such a path reaches
# takes the setting's hold uncertainty for the repair alone, in place of the clock's own; a pin that the caller has
# already widened keeps its value.
set block_output_clock_pins {}
if {[info exists ::block_output_hold_uncertainty]} {
  set block_outputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fake* [[$inst getMaster] getName]]} continue
    foreach pin [get_pins -quiet [$inst getName]/*] {
      if {[get_property $pin direction] eq "output"} {
        lappend block_outputs $pin
      }
    }
  }
  set widened [expr {[info exists ::hold_widened] ? $::hold_widened : {}}]
  set seen {}
  if {[llength $block_outputs] > 0} {
    foreach end [get_fanout -from $block_outputs -endpoints_only -flat] {
      if {[get_property $end direction] ne "input"} continue
      set cell [get_cells -of_objects $end]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
      foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
        set name [get_full_name $clock_pin]
        if {[dict exists $seen $name] || [dict exists $widened $name]} continue
        dict set seen $name 1
        lappend block_output_clock_pins $clock_pin
      }
    }
  }
  if {[llength $block_output_clock_pins] > 0} {
    set_clock_uncertainty -hold $::block_output_hold_uncertainty $block_output_clock_pins
  }
  puts "hold: [llength $block_output_clock_pins] register clock pins behind [llength $block_outputs] block outputs\
    repaired with $::block_output_hold_uncertainty ps of hold uncertainty"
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
if {[llength $block_output_clock_pins] > 0} {
  unset_clock_uncertainty -hold $block_output_clock_pins
}
set_dont_use $hold_cells
