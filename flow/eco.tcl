# Routed-design repair

# The stage runs in five sessions, named by ECO_STEP, since extraction drops the router's patches from the wires of
# its own session:
#   extract   extracts the routed wires of 5_2_route.odb
#   repair    repairs slew, setup and hold on that extraction and writes the legalized placement, with the wires of
#             the changed nets removed
#   route     routes those nets
#   recheck   extracts the routed result
#   swap      swaps cells of the setup paths still short of the margin to SLVT, which needs no routing, and lists
#             the misses that remain
# A round after the first (ECO_ROUND) repairs the result of the round before, on that round's extraction, and runs
# the route, recheck and swap sessions again.
set step $::env(ECO_STEP)
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set start_db [dict get {extract 5_2_route.odb repair 5_2_route.odb route 5_3_eco_placed.odb
  recheck 5_3_eco_routed.odb swap 5_3_eco_routed.odb} $step]
set spef build/$::env(LEVEL)/[dict get {extract eco.spef repair eco.spef recheck eco_routed.spef
  swap eco_routed.spef route {}} $step]
if {$step eq "repair" && $round > 1} {
  set start_db 5_3_eco.odb
  set spef build/$::env(LEVEL)/eco_routed.spef
}
set name_prefix [expr {$round == 1 ? "" : "r${round}_"}]
if {$step in {repair swap}} {
  set parasitics_first $spef
}
set ::clock_tree_built 1
source flow/read_corners.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set changed_list $build/reports/eco_nets.txt
set blocked_list $build/reports/eco_blocked_pins.txt

# List the clock pins of the registers, which the clock-pin slew limit counts
# Clock gates and hardened blocks are left out: sign-off reads that limit at register clock pins only (12,893 of clk
# and 180 of ring_clk on the top), and a buffer ahead of a clock gate or a bank pin delays its whole branch (one
# ahead of four lane-window gates took 14 ps of hold at FF from the paths out of the hash stage).
proc clock_sinks {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock]} continue
    lappend pins $pin
  }
  return $pins
}

# Report setup and hold at each corner and the pins over their limits
proc report_corners {label} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s, %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts "eco: $label, [sta::max_slew_violation_count] pins over the slew limit,\
    [sta::max_capacitance_violation_count] over the capacitance limit"
  if {[info exists ::eco_clock_slew]} {
    set over 0
    set worst 0
    foreach pin [clock_sinks] {
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $::eco_clock_slew} {
        incr over
      }
    }
    puts [format "eco: %s, clock pin slew at most %.1f ps, %d pins over %s ps" $label $worst $over $::eco_clock_slew]
  }
}

# List the misses that sign-off would read: negative slack at a corner, pins over a limit
proc misses {} {
  set found {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      if {$slack < 0} {
        lappend found [format "%s at %s %.1f ps" $check $corner $slack]
      }
    }
  }
  if {[sta::max_slew_violation_count] > 0} {
    lappend found "[sta::max_slew_violation_count] pins over the slew limit"
  }
  if {[sta::max_capacitance_violation_count] > 0} {
    lappend found "[sta::max_capacitance_violation_count] pins over the capacitance limit"
  }
  if {[info exists ::eco_clock_slew]} {
    set over 0
    foreach pin [clock_sinks] {
      if {[get_property $pin slew_max] > $::eco_clock_slew} {
        incr over
      }
    }
    if {$over > 0} {
      lappend found "$over clock pins over $::eco_clock_slew ps"
    }
  }
  return $found
}

# List the pins whose slew comes within the margin of its limit
proc near_slew_limit {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition 1e6 [current_design]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend found $name
    }
  }
  return $found
}

# Swap the slowest cell of each path short of the setup margin to SLVT, a round at a time
# A swap keeps every pin and wire in place, so the extraction still times the design exactly. The resizer's own
# threshold swaps time the nets of each swapped cell on global routes instead, which read 5 ps optimistic on a
# 44-load net of the bank.
proc swap_setup_paths {margin rounds} {
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
      set slowest ""
      set slowest_delay 0
      set previous ""
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          set master [[$inst getMaster] getName]
          if {[regexp {_ASAP7_75t_[LR]$} $master] && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]
            && $arrival - $previous > $slowest_delay} {
            set slowest $inst
            set slowest_delay [expr {$arrival - $previous}]
          }
        }
        set previous $arrival
      }
      if {$slowest ne ""} {
        dict set cells [$slowest getName] $slowest
      }
    }
    puts "eco: setup round $round, [dict size $cells] cells to SLVT"
    if {[dict size $cells] == 0} break
    dict for {name inst} $cells {
      regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL faster
      $inst swapMaster [[ord::get_db] findMaster $faster]
      incr swapped
    }
  }
  return $swapped
}

# Swap the slowest swappable cell of each path short of the hold margin to a slower threshold, a round at a time
# SLVT goes to LVT and LVT to RVT. A swap keeps every pin and wire, as for setup, so it needs no routing after the
# stage's route, whose extraction sign-off reads too. A cell is taken only where the worst setup slack through its
# output keeps the setup reserve, and registers, clock gates and clock-network cells are left alone.
proc swap_hold_paths {margin reserve rounds} {
  set swapped 0
  set db [ord::get_db]
  for {set round 1} {$round <= $rounds} {incr round} {
    # Read every path's cells and their delays first: a slack query recomputes timing and frees the paths found
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
      set stages {}
      set previous ""
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          lappend stages [get_full_name $pin] [expr {$arrival - $previous}]
        }
        set previous $arrival
      }
      lappend paths $stages
    }
    set cells {}
    foreach stages $paths {
      set best ""
      set best_delay 0
      foreach {name delay} $stages {
        set pin [get_pins $name]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_(L|SL)$} $master] && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]
          && ![dict exists $cells [$inst getName]] && $delay > $best_delay
          && [get_property $pin slack_max] > $reserve} {
          set best $inst
          set best_delay $delay
        }
      }
      if {$best ne ""} {
        dict set cells [$best getName] $best
      }
    }
    set count 0
    dict for {name inst} $cells {
      set master [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L slower] == 0} {
        regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R slower
      }
      set found [$db findMaster $slower]
      if {$found eq "NULL"} continue
      $inst swapMaster $found
      incr count
    }
    puts "eco: hold round $round, $count cells to a slower threshold"
    incr swapped $count
    if {$count == 0} break
  }
  return $swapped
}

# Extract the routed wires
if {$step in {extract recheck}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  if {$step eq "extract"} {
    report_corners "routed"
    report_check_types -max_slew -max_capacitance -violators
  }
  exit
}

# Route the changed nets
if {$step eq "route"} {
  # Remove the wires of the nets on pins that an earlier attempt could not reach
  # The router can stop on a pin of an untouched net for want of an access point (DRT-1231). Routing that net
  # afresh gets past it, and each attempt starts from the saved placement in a new session, since a second
  # detailed_route in one session routes every net again.
  set nets {}
  if {[file exists $blocked_list]} {
    set file [open $blocked_list]
    foreach name [split [string trim [read $file]] \n] {
      set net [[$block findITerm $name] getNet]
      dict set nets [$net getName] $net
    }
    close $file
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      puts "eco: $name routed afresh for a pin without access"
    }
  }

  set file [open $changed_list]
  set changed [llength [split [string trim [read $file]] \n]]
  close $file

  # Take the non-default rules off the clock nets for the route
  # The router reads the tapered pin connections of a routed clock net back as violations of the rule's double
  # spacing (411 on M1 and M2 of the unchanged routed bank, all on clock nets) and reroutes hundreds of nets to clear
  # them. The rules widen no wire, so the clock wires stay as they are, and the rules are put back afterwards.
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }

  if {$changed == 0 && [dict size $nets] == 0} {
    puts "eco: no net changed, the routing stands"
  } else {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/reports/eco_route_drc.rpt \
      -output_maze $build/logs/eco_route_maze.log -droute_end_iter $router_iterations -drc_report_iter_step 8 \
      -verbose 1} message]
    set text [utl::teeStringEnd]
    if {$failed} {
      set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
      if {[llength $blocked] == 0} {
        error $message
      }
      set file [open $blocked_list a]
      foreach {- name} $blocked {
        puts $file $name
        puts "eco: no access point on $name"
      }
      close $file
      exit 3
    }
    set file [open $build/reports/eco_route_drc.rpt]
    puts "eco: [regexp -all -line {^violation type} [read $file]] router violations"
    close $file
  }
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  check_antennas -report_file $build/reports/eco_route_antennas.rpt
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
  report_design_area
  write_db $build/5_3_eco_routed.odb
  exit
}

# Swap cells of the setup paths still short of the margin on the routed extraction
if {$step eq "swap"} {
  report_corners "after routing"

  # Swap the drivers of pins still over the slew limit to SLVT, which keeps their wires
  set swapped 0
  foreach name [near_slew_limit $eco_final_slew] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set master [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL faster]} {
        $inst swapMaster [$db findMaster $faster]
        incr swapped
        puts "eco: $name is driven by [$inst getName], now $faster (was $master)"
      }
    }
  }
  puts "eco: $swapped drivers of pins over the slew limit swapped to SLVT"
  puts "eco: [swap_setup_paths $eco_setup_margin $eco_swap_rounds] cells swapped to SLVT for setup"
  report_corners "after final setup swaps"
  puts "eco: [swap_hold_paths $eco_final_hold_margin $eco_hold_swap_reserve $eco_swap_rounds] cells swapped to a\
    slower threshold for hold"
  report_corners "after final swaps"

  # Record what remains for another round
  set found [misses]
  set file [open $build/reports/eco_misses.txt w]
  foreach miss $found {
    puts $file $miss
    puts "eco: round $round leaves $miss"
  }
  close $file
  puts "eco: round $round ends with [llength $found] misses"
  report_check_types -max_slew -max_capacitance -violators
  write_db $build/5_3_eco.odb
  exit
}

# Time the routed wires on the extraction, which read_corners.tcl read ahead of the constraints
est::set_parasitics_src detailed_routing
file delete -force $blocked_list $build/5_3_eco_routed.odb $build/5_3_eco.odb
report_corners "before repair"

# Record each cell's footprint and place, and each net's pins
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

# Route every net globally, so that the repair can time and buffer the nets that it changes on global routes
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $global_route_adjustment
global_route -congestion_report_file $build/reports/eco_grt_congestion.rpt
global_route -start_incremental

# Drive the clock pins with a slow edge from a buffer beside them
# The tree is planned on M5 wire estimates, and a few leaf nets, among them the ring clock's nets that placement
# buffered as wires, reach pins more than 100 um away on lower layers once routed. The slow pins of a net are
# grouped by distance, each group gets a clock buffer at its centre, and the repairs below time the new latency.
# A group of register clock pins gets its buffer at the group's centre; any other pin of a clock net, where a long
# wire slows the edge, gets one midway between the net's driver and the group.
set split_count 0
proc split_clock_nets {candidates limit reach cell where} {
  global block
  set slow {}
  foreach pin $candidates {
    if {[get_property $pin slew_max] > $limit} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
      set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
      dict lappend slow $net [list $pin [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
  set added 0
  dict for {net sinks} $slow {
    set groups {}
    foreach sink $sinks {
      lassign $sink pin x y
      set found -1
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] - first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
          set found $index
          break
        }
      }
      if {$found < 0} {
        lappend groups [list $sink]
      } else {
        lset groups $found [concat [lindex $groups $found] [list $sink]]
      }
    }
    foreach group $groups {
      set pins {}
      set x 0
      set y 0
      foreach sink $group {
        lappend pins [lindex $sink 0]
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      if {$where eq "midway"} {
        foreach iterm [[$block findNet $net] getITerms] {
          if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] - driver_x driver_y
            set x [expr {($x + $driver_x / 1000.0) / 2}]
            set y [expr {($y + $driver_y / 1000.0) / 2}]
          }
        }
      }
      incr added
      set index [incr ::split_count]
      # Build the buffer in the database, since insert_buffer stops in the detailed placer's macro test
      # (signal 8) on this routed top
      set master [$::db findMaster $cell]
      set buffer [odb::dbInst_create $block $master clock_split_$::name_prefix$index]
      set split [odb::dbNet_create $block clock_split_net_$::name_prefix$index]
      $split setSigType CLOCK
      foreach pin $pins {
        if {$where eq "centre"} {
          lappend ::split_sinks $pin
        }
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $split
      }
      [$buffer findITerm A] connect [$block findNet $net]
      [$buffer findITerm Y] connect $split
      $buffer setLocation [expr {round($x * 1000) - [$master getWidth] / 2}] \
        [expr {round($y * 1000) - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      puts [format "eco: %d clock pins of %s from %s at (%.1f, %.1f)" [llength $pins] $net [$buffer getName] $x $y]
    }
  }
  return $added
}
# The other pins of the clock nets that the slew repair leaves alone: buffer inputs on the ring clock's long wires
proc clock_net_pins {} {
  set sinks {}
  foreach pin [clock_sinks] {
    dict set sinks [get_full_name $pin] 1
  }
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1 && ![dict exists $sinks [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
set split_sinks {}
if {[info exists eco_clock_slew]} {
  puts "eco: [split_clock_nets [clock_sinks] $eco_clock_slew $eco_clock_reach $eco_clock_buffer centre] clock\
    buffers added at register clock pins"
  puts "eco: [split_clock_nets [clock_net_pins] $eco_max_slew $eco_clock_reach $eco_clock_buffer midway] clock\
    buffers added on long clock wires"
  report_corners "after clock buffers"
}

# Swap the drivers of those pins to the SLVT cell of the same size
# The threshold flavours share one footprint and pin layout, so these drivers keep their wires.
set swapped 0
set near_drivers {}
foreach name [near_slew_limit $eco_max_slew] {
  set net [get_nets -of_objects [get_pins $name]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst eq "NULL"} continue
    dict set near_drivers [get_full_name $driver] [sta::sta_to_db_pin $driver]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL faster]} continue
    $inst swapMaster [$db findMaster $faster]
    incr swapped
    puts "eco: $name is driven by [$inst getName], now $faster (was $master)"
  }
}
puts "eco: $swapped drivers swapped to SLVT for slew"
report_corners "after SLVT swaps"

# Split the loads of the nets near the limit whose driver is already the kit's strongest buffer
# The repair below can only buffer such a net, and it reads none of them over its margin on the estimate, while the
# route that follows lengthens the wires: a select net of the request crossbar with 72 loads spread over about 50 um
# on a BUFx24 read 304.2 ps at FF on the extraction and 325.7 ps once routed, against 320 ps. A copy of the driver,
# fed from the same input net and placed at the centre of the loads on the far side of the net's median, takes those
# loads, so that each half has half the pin load and a shorter wire, and no path gains a stage.
set split_drivers 0
proc split_loads {drivers footprints min_loads} {
  global block
  set split 0
  dict for {name driver} $drivers {
    set inst [$driver getInst]
    set master [$inst getMaster]
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} footprint
    if {$footprint ni $footprints} continue
    set net [$driver getNet]
    set input [$inst findITerm A]
    if {$net eq "NULL" || $input eq "NULL" || [$input getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] - x y
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] < $min_loads || [llength [$net getBTerms]] > 0} continue

    # Halve the loads at the median of their longer spread
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set groups [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
    lassign [$driver getAvgXY] - driver_x driver_y
    set centres {}
    set distances {}
    foreach group $groups {
      set x 0.0
      set y 0.0
      foreach load $group {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      lappend centres [list $x $y]
      lappend distances [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }
    set far [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
    lassign [lindex $centres $far] x y

    # Build the copy in the database and move the far loads to its net
    incr split
    set copy [odb::dbInst_create $block $master load_split_$::name_prefix$split]
    set copy_net [odb::dbNet_create $block load_split_net_$::name_prefix$split]
    [$copy findITerm A] connect [$input getNet]
    [$copy findITerm Y] connect $copy_net
    foreach load [lindex $groups $far] {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    puts [format "eco: %d of the %d loads of %s (driven by %s, %s) moved to %s at (%.1f, %.1f)" \
      [llength [lindex $groups $far]] [llength $loads] [$net getName] [$inst getName] [$master getName] \
      [$copy getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  return $split
}
if {[info exists eco_split_footprints]} {
  set split_drivers [split_loads $near_drivers $eco_split_footprints $eco_split_min_loads]
  puts "eco: $split_drivers nets near the slew limit split between their driver and a copy of it"
  report_corners "after load splits"
}

# Buffer the nets still over the slew or capacitance limit
# Repeaters are planned on Steiner trees of the pins with the wire load of the extracted design, heavier than the
# placement estimate. The setup and hold repairs below time the nets that they make on global routes again.
proc repair_slew {label {replan {}}} {
  global eco_wire_rc eco_slew_margin eco_cap_margin
  est::set_parasitics_src placement
  set_wire_rc -signal -resistance [lindex $eco_wire_rc 0] -capacitance [lindex $eco_wire_rc 1]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose

  # Plan the nets that were near the limit once more, on the heavier wire load in place of their extraction
  # The route below takes other nets along new paths, and a long net's coupling grows where they run beside it: one
  # request net to a bank went from 42 to 67 fF and from 247 to 384 ps once the repair's nets were routed. Its
  # driver is connected again, which leaves the net without parasitics, so that the repair estimates it. The first
  # pass above keeps the extraction, which reads heavier than the estimate on long nets of many pins (10 kohm on a
  # select net of 54 loads, 372 ps at its far pins, that the estimate alone left as it was).
  if {[dict size $replan] > 0} {
    dict for {name iterm} $replan {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      $iterm disconnect
      $iterm connect $net
    }
    puts "eco: [dict size $replan] nets near the slew limit planned again on the heavier wire load"
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose
  }

  # Time the changed nets on global routes again
  # Left on the planning estimate, every net that a later repair touches, even by a move that it undoes, takes the
  # heavier wire load, which reads the hold of a long port net about 55 ps better than routed.
  est::set_parasitics_src global_routing
  report_corners $label
}
repair_slew "after slew repair" $near_drivers

# Swap cells of the paths short of the setup margin to SLVT
puts "eco: [swap_setup_paths $eco_setup_margin $eco_swap_rounds] cells swapped to SLVT for setup"
report_corners "after threshold swaps"

# Size and buffer the paths still short of the margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_gate_cloning -skip_buffer_removal \
  -skip_vt_swap -skip_crit_vt_swap -verbose
report_corners "after sizing"

# Ask more hold of the registers whose clock the estimate reads early, for the repair alone
# The sinks of the clock buffers added above hang on nets that have no wire until they are routed, and the ring
# clock's registers, whose period is 10 ns, can take the wider margin without a cost in setup. A pin's uncertainty
# replaces the clock's, so each setting is the whole of it.
proc hold_uncertainty_pins {} {
  set pins {}
  if {[info exists ::eco_clock_hold_uncertainty]} {
    dict for {clock uncertainty} $::eco_clock_hold_uncertainty {
      foreach pin [clock_sinks] {
        if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
          dict set pins [get_full_name $pin] $uncertainty
        }
      }
    }
  }
  if {[info exists ::eco_split_hold_uncertainty]} {
    foreach pin $::split_sinks {
      dict set pins [get_full_name $pin] $::eco_split_hold_uncertainty
    }
  }
  return $pins
}
proc repair_hold_widened {} {
  set pins [hold_uncertainty_pins]
  dict for {name uncertainty} $pins {
    set_clock_uncertainty -hold $uncertainty [get_pins $name]
  }
  puts "eco: [dict size $pins] register clock pins repaired with a wider hold uncertainty"
  set ::hold_widened $pins
  uplevel #0 source flow/repair_hold.tcl
  set ::hold_widened {}
  dict for {name uncertainty} $pins {
    unset_clock_uncertainty -hold [get_pins $name]
  }
}

# Repair hold in both modes with the repair stage's margin and buffer budget
set hold_margin $eco_hold_margin
set hold_buffer_percent $eco_hold_buffer_percent
set sram_hold_uncertainty $eco_sram_hold_uncertainty
repair_hold_widened
report_corners "after hold repair"

# Buffer the nets that the hold buffers took over the slew limit, and repair hold once more
# Such a repeater follows a slow hold buffer and takes back its delay (10 ps of hold at FF on the top).
repair_slew "after the second slew repair"
repair_hold_widened
report_corners "after the second hold repair"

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

# Remove the wires of those nets
set file [open $changed_list w]
foreach name [dict keys $changed] {
  puts $file $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $file

# Route the changed nets globally, with the wires of every other net held aside
# The global router removes the wires of each net whose pins it saw change, and a threshold swap counts as such a
# change, so the other nets' wires are detached while it runs.
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    lappend held $net $wire
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
foreach {net wire} $held {
  $wire attach $net
}
write_db $build/5_3_eco_placed.odb
