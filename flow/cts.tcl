# Clock tree

set start_db 3_place.odb
source flow/read_corners.tcl
set block [ord::get_db_block]

# Buffer the scan enable, which case analysis hides from repair
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# Take the SRAM clock pins off the clock net
# The tree builder would give them a macro tree of their own, balanced only at the root. They are hung on the
# nearest leaf of the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "clock: [llength $macro_clock_pins] SRAM clock pins taken off the tree"

# Build the tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  -balance_levels -repair_clock_nets

# Find the port that drives a clock net through buffers, empty behind a clock gate
proc tree_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set source [[$iterm getInst] findITerm A]
    if {$source eq "NULL" || [$source getNet] eq "NULL"} {
      return ""
    }
    return [tree_root [$source getNet]]
  }
  return ""
}

# Time the tree at the fast corner, where the SRAM inputs need their hold
detailed_placement
estimate_parasitics -placement
report_worst_slack -min
proc early_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}
set arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set arrival [early_arrival $pin]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_clock_lead}]
puts [format "clock: mean early register arrival %.1f ps, SRAM clock target %.1f ps" [expr {$target + $sram_clock_lead}] $target]

# List the buffered nets of the register and gate trees, which carry no clock gate
set taps {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![string match clkbuf* [$driver getName]]} continue
    set root [tree_root $net]
    if {$root eq ""} continue
    set arrival [early_arrival [get_pins [$driver getName]/[[$iterm getMTerm] getName]]]
    if {$arrival eq ""} continue
    lappend taps [list $net $root $arrival {*}[$driver getLocation]]
  }
}

# Drive each SRAM's clock pins through two buffers of their own from the tap nearest the target arrival
# The SRAM clock then leads its address and data registers slightly, which eases the macro's input hold and
# gives its read path the lead. The first buffer stands beside the tap's driver, so the long wire up the pin
# channel loads no trunk of the register tree, and the second one beside the pins, so that wire drives one input.
proc add_buffer {name master location input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}[lmap value $location {expr {round($value * 1000)}}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
}
set sram_pins {}
foreach pair $macro_clock_pins {
  lassign $pair iterm root
  dict lappend sram_pins [[$iterm getInst] getName] $pair
}
dict for {name pairs} $sram_pins {
  lassign [lindex $pairs 0] iterm root
  set box [$iterm getBBox]
  set pin_location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net tap_root arrival tap_x tap_y
    if {$tap_root ne $root} continue
    set cost [expr {abs($arrival + $sram_path_delay - $target)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
      set best_location [list [expr {$tap_x / 1000.0}] [expr {$tap_y / 1000.0}]]
    }
  }
  if {$best eq ""} {
    error "clock: no tap of $root for $name"
  }
  set buffer_name clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} $name _]
  set trunk [odb::dbNet_create $block ${buffer_name}_trunk]
  set leaf [odb::dbNet_create $block ${buffer_name}_leaf]
  $trunk setSigType CLOCK
  $leaf setSigType CLOCK
  add_buffer ${buffer_name}_0 $clock_root_buffer $best_location $best $trunk
  add_buffer ${buffer_name}_1 $clock_root_buffer $pin_location $trunk $leaf
  foreach pair $pairs {
    [lindex $pair 0] connect $leaf
  }
  puts [format "clock: %s on %s, which has the clock at %.1f ps" $name [$best getName] $best_arrival]
}

# Tie the new buffers to the supplies and legalize the tree buffers
global_connect
detailed_placement
estimate_parasitics -placement
set stage_name cts_tree
source flow/clock_report.tcl
foreach pair $macro_clock_pins {
  set iterm [lindex $pair 0]
  set pin [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  puts [format "clock: %s/%s early arrival %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [early_arrival $pin]]
}
write_db $build/4_1_tree.odb

# Read the port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
estimate_parasitics -placement

# Repair setup at the slow corner and hold at the fast corner
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
source flow/repair_hold.tcl
detailed_placement
check_placement -verbose

# Time the repaired tree
estimate_parasitics -placement
set stage_name cts
source flow/clock_report.tcl

write_db $build/4_cts.odb
