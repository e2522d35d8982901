# hju_top repair on the extracted routed wires

# Not yet a stage of the flow: make top-eco still runs flow/eco.tcl alone. On the routed top of run top-route-1, at
# 3 threads, the repair before rerouting removed every slew miss (151 pins), took setup at SS from -43.2 ps
# (TNS -3.12 ns) to -29.8 ps (TNS -42.1 ps) on the wires it had not changed and hold at FF from -3.3 ps to +5.1 ps,
# with 169 cells added; the incremental detailed route then stopped on DRT-1231 at scan pins of untouched flops, so
# no routed figure exists. Run as `env LEVEL=hju_top THREADS=N openroad -exit -no_init -threads N` after the slew
# pass of flow/eco.tcl.

# The repair times the routed top on the extraction that the slew pass wrote from a fresh session, since extraction
# in this session would drop the router's patches from the wires that are written back.
set start_db 5_2_route.odb
set ::clock_tree_built 1
source flow/read_corners.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Report setup at the slow corner, hold at both and the pins over their limits
proc report_corners {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "eco: %s, setup %.1f ps (TNS %.1f ps) at slow, hold %.1f ps at fast and %.1f ps at slow" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
  puts "eco: $label, [sta::max_slew_violation_count] pins over the slew limit,\
    [sta::max_capacitance_violation_count] over the capacitance limit"
}

# Apply the SLVT swaps that the slew pass listed
set count 0
set file [open $build/reports/eco_swaps.txt]
foreach line [split [read $file] \n] {
  if {[llength $line] != 2} continue
  lassign $line name master
  [$block findInst $name] swapMaster [$db findMaster $master]
  incr count
}
close $file
puts "eco: $count drivers swapped to SLVT"

# Time the routed wires on the slew pass's extraction
foreach corner $corners {
  read_spef -corner $corner $build/eco.spef
}
report_corners "before repair"

# Record each cell's master and place, and each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc cell_place {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
  return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [cell_place $inst]
}
set pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins [$net getName] [net_pins $net]
}
set cells_before [dict size $places]

# Repair slew and capacitance, then setup, on the extracted wires
# The nets that the repair makes carry no parasitics in this session, so repeaters are planned with the heavier wire
# load of the extracted spine buses, and setup is repaired by sizing and threshold swaps alone, which the extraction
# still times exactly.
global_route -start_incremental
set_wire_rc -signal -resistance [lindex $eco_wire_rc 0] -capacitance [lindex $eco_wire_rc 1]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose
report_corners "after slew repair"
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
report_corners "after setup repair"

# Repair hold at the fast corner with the kit's hold buffers
set hold_cells [get_lib_cells $hold_buffers]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1 -verbose
set_dont_use $hold_cells
report_corners "after hold repair"

# Legalize the new and resized cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} continue
  if {[lindex [dict get $places $name] 0] ne [lindex [cell_place $inst] 0]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets whose pins changed, moved or were resized
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr added
    continue
  }
  set place [cell_place $inst]
  set before [dict get $places $name]
  if {$place eq $before} continue
  if {[lindex $place 0] ne [lindex $before 0]} {
    incr resized
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells more ($added added), $resized resized,\
  [dict size $changed] nets to route again"

# Save the repaired placement, so that a failed route can start again from it
write_db $build/5_3_eco_placed.odb

# Remove the wires of those nets and route them again
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# Route, and route again with the wires of any pin that the router cannot reach removed
# The router can stop on a pin of an untouched net for want of an access point (DRT-1231), although pin access
# finds one for every pin of the repaired placement, so that net is routed afresh and the route starts again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/reports/eco_route_drc.rpt \
    -output_maze $build/logs/eco_route_maze.log -droute_end_iter $router_iterations -drc_report_iter_step 8 \
    -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempt == 3 || [llength $blocked] == 0} {
    error $message
  }
  foreach {- name} $blocked {
    set net [[$block findITerm $name] getNet]
    puts "eco: no access to $name, routing [$net getName] again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set file [open $build/reports/eco_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "eco: $violations router violations"
check_antennas -report_file $build/reports/eco_route_antennas.rpt
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
report_design_area
write_db $build/5_3_eco.odb

# Time the repaired design on a fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco_route.spef
}
report_corners "after routing"
report_check_types -max_slew -max_capacitance -violators
set stage_name eco
source flow/clock_report.tcl
