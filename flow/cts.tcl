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
  -repair_clock_nets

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

# Hang each SRAM clock pin on the nearest leaf net of its own clock
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $net [tree_root $net] {*}[[$iterm getInst] getLocation]]
    }
  }
}
foreach pair $macro_clock_pins {
  lassign $pair iterm root
  lassign [[$iterm getInst] getLocation] x y
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net leaf_root leaf_x leaf_y
    if {$leaf_root ne $root} continue
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no leaf of $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "clock: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / 1000.0}]]
}

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement
set stage_name cts_tree
source flow/clock_report.tcl

# Read the port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
# Leave the scan enable free, so shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Repair setup at the slow corner and hold at the fast corner
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose

# Time the repaired tree
estimate_parasitics -placement
set stage_name cts
source flow/clock_report.tcl

write_db $build/4_cts.odb
