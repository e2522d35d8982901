# Metal-only ECO

# Each step runs in a session of its own, as in the repair stage: a second detailed route in one session routes every
# net again, and extraction drops the router's patches from the wires of its own session.
set step $::env(ECO_STEP)
set start_db [dict get {apply metal_eco_base.odb route 7_metal_eco_global.odb finish 7_metal_eco_routed.odb
  report 6_final.odb} $step]
if {$step eq "apply"} {
  set parasitics_first build/$::env(LEVEL)/metal_eco_base.spef
} elseif {$step eq "report"} {
  set parasitics_first build/$::env(LEVEL)/final.spef
}
set ::clock_tree_built 1
source flow/read_corners.tcl
set block [ord::get_db_block]
set changed_list $build/reports/metal_eco_nets.txt
set blocked_list $build/reports/metal_eco_blocked_pins.txt
set cells_list $build/reports/metal_eco_cells.txt
set slack_list $build/reports/metal_eco_slack.txt
set time_list $build/reports/metal_eco_route_time.txt

# Report the worst setup and hold slack at each corner, and keep the figures
proc report_slack {label} {
  set figures {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set figure [list $label [dict get $::kit_corners $corner] \
      [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] \
      [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]] \
      [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]]
    puts [format "metal_eco: %s, %s: setup %s ps (TNS %s ps), hold %s ps" {*}$figure]
    lappend figures $figure
  }
  return $figures
}

# List every cell with its master, place, orientation and status
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $places]
}

# Compare the cells with the list that the first step wrote
proc check_cells {} {
  set file [open $::cells_list]
  set before [split [string trimright [read $file] \n] \n]
  close $file
  set after [cell_places]
  if {[llength $after] != [llength $before]} {
    error "metal_eco: [llength $before] cells before and [llength $after] now"
  }
  foreach old $before new $after {
    if {$old ne $new} {
      error "metal_eco: a cell changed, from {$old} to {$new}"
    }
  }
  puts "metal_eco: [llength $after] cells, each with its master, place and orientation unchanged"
}

# Read the nets of a DEF, each with its text
proc def_nets {path} {
  set nets {}
  set inside 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS \d+ ;} $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set text ""
    }
    append text $line \n
    if {[regexp {;\s*$} $line]} {
      dict set nets $name $text
    }
  }
  close $file
  if {!$inside} {
    error "metal_eco: $path has no NETS section"
  }
  return $nets
}

# Time the released database
if {$step eq "apply"} {
  file delete -force $blocked_list $changed_list $build/7_metal_eco_global.odb $build/7_metal_eco_routed.odb
  set file [open $slack_list w]
  foreach figure [report_slack "before"] {
    puts $file $figure
  }
  close $file
  set file [open $cells_list w]
  puts $file [join [cell_places] \n]
  close $file

  # Read the patch
  set patch $::env(ECO_PATCH)
  set arity {revision 3 net 2 disconnect 3 connect 4}
  set commands {}
  set number 0
  set file [open $patch]
  foreach line [split [read $file] \n] {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[llength $words] == 0} continue
    set command [lindex $words 0]
    if {![dict exists $arity $command] || [llength $words] != [dict get $arity $command]} {
      error "metal_eco: $patch line $number cannot be read: [string trim $line]"
    }
    lappend commands [list $number {*}$words]
  }
  close $file
  puts "metal_eco: [llength $commands] commands in $patch"

  # Stop on a fault of the patch, naming its line
  proc refuse {message} {
    error "metal_eco: $::patch line $::number: $message"
  }

  # Find a cell, pin or net by its name, written with or without the escapes of the database
  proc escaped {name} {
    return [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} $name]
  }
  proc find_inst {name} {
    foreach candidate [list $name [escaped $name]] {
      set inst [$::block findInst $candidate]
      if {$inst ne "NULL"} {
        return $inst
      }
    }
    refuse "no cell $name"
  }
  proc find_pin {inst_name pin_name} {
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      refuse "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin_name"
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      refuse "[$inst getName]/$pin_name is a supply pin"
    }
    return $iterm
  }
  proc find_net {name} {
    if {[dict exists $::new_nets $name]} {
      return $name
    }
    foreach candidate [list $name [escaped $name]] {
      set net [$::block findNet $candidate]
      if {$net eq "NULL"} continue
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        refuse "$name is a supply net"
      }
      return [$net getName]
    }
    refuse "no net $name"
  }

  # Give a pin's net as planned so far, or an empty name
  proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  proc pin_net {iterm} {
    if {[dict exists $::planned [pin_name $iterm]]} {
      return [dict get $::planned [pin_name $iterm]]
    }
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
  }

  # Move a pin to a net, or off its net, and note both nets as changed
  # A cell or net marked dont_touch refuses the change, so the mark is lifted for the change alone.
  proc move_pin {iterm name} {
    set old [pin_net $iterm]
    foreach net [list $old $name] {
      if {$net ne ""} {
        dict set ::changed $net 1
      }
    }
    dict set ::planned [pin_name $iterm] $name
    dict set ::moved [pin_name $iterm] $iterm
    if {!$::applying} return
    set objects [list [$iterm getInst]]
    foreach net [list $old $name] {
      if {$net ne ""} {
        lappend objects [$::block findNet $net]
      }
    }
    set kept {}
    foreach object $objects {
      if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend kept $object
      }
    }
    $iterm disconnect
    if {$name ne ""} {
      $iterm connect [$::block findNet $name]
    }
    foreach object $kept {
      $object setDoNotTouch 1
    }
  }

  # Count the drivers and loads of a net
  proc net_pins {net} {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    return [list $drivers $loads]
  }

  # Apply the patch: first as a plan against the database, then in it
  # The plan finds every fault of the patch before the router starts.
  set revision_pairs u_ring.u_revision.g_bit
  proc apply_patch {commands} {
    set ::planned {}
    set ::moved {}
    set ::changed {}
    set ::new_nets {}
    foreach command $commands {
      set arguments [lassign $command ::number name]
      switch $name {
        revision {
          lassign $arguments bit value
          if {![regexp {^[0-7]$} $bit] || $value ni {high low}} {
            refuse "revision takes a bit from 0 to 7 and high or low"
          }
          set cells {}
          foreach kind {high low} pin {H L} {
            set iterm [find_pin "$::revision_pairs\[$bit\].u_$kind" $pin]
            set net [pin_net $iterm]
            set loads [expr {$net eq "" ? 0 : [lindex [net_pins [$::block findNet $net]] 1]}]
            dict set cells $kind [list $iterm $net $loads]
          }
          set other [expr {$value eq "high" ? "low" : "high"}]
          lassign [dict get $cells $value] to spare_net to_loads
          lassign [dict get $cells $other] from bit_net from_loads
          if {$to_loads > 0 && $from_loads == 0} {
            refuse "revision bit $bit is $value already"
          }
          if {$to_loads > 0 || $from_loads == 0} {
            refuse "revision bit $bit is not driven by one cell of its pair"
          }
          if {$::applying} {
            puts "metal_eco: revision bit $bit from $other to $value, [pin_name $to] now drives $bit_net"
          }
          move_pin $from ""
          move_pin $to $bit_net
          if {$spare_net ne ""} {
            move_pin $from $spare_net
          }
        }
        net {
          set net [lindex $arguments 0]
          if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $net]} {
            refuse "a new net takes a plain name, not $net"
          }
          if {[$::block findNet $net] ne "NULL" || [dict exists $::new_nets $net]} {
            refuse "net $net exists already"
          }
          dict set ::new_nets $net 1
          dict set ::changed $net 1
          if {$::applying} {
            odb::dbNet_create $::block $net
            puts "metal_eco: new net $net"
          }
        }
        disconnect {
          set iterm [find_pin {*}$arguments]
          set old [pin_net $iterm]
          if {$old eq ""} {
            refuse "[pin_name $iterm] is on no net"
          }
          if {$::applying} {
            puts "metal_eco: [pin_name $iterm] off $old"
          }
          move_pin $iterm ""
        }
        connect {
          lassign $arguments inst_name pin_name net_name
          set iterm [find_pin $inst_name $pin_name]
          set old [pin_net $iterm]
          if {$old ne ""} {
            refuse "[pin_name $iterm] is on $old, disconnect it first"
          }
          set net [find_net $net_name]
          if {$::applying} {
            puts "metal_eco: [pin_name $iterm] on $net"
          }
          move_pin $iterm $net
        }
      }
    }

    # Refuse an input left open
    dict for {name iterm} $::moved {
      if {[pin_net $iterm] eq "" && ![$iterm isOutputSignal]} {
        error "metal_eco: the patch leaves the input $name on no net"
      }
    }
  }
  set applying 0
  apply_patch $commands

  # Route every net globally, then the patch's nets incrementally
  set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $global_route_adjustment
  global_route -congestion_report_file $build/reports/metal_eco_grt_congestion.rpt
  set start [clock milliseconds]
  global_route -start_incremental
  set applying 1
  apply_patch $commands

  # Refuse a loaded net without exactly one driver
  foreach name [dict keys $changed] {
    lassign [net_pins [$block findNet $name]] drivers loads
    if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
      error "metal_eco: $name has $drivers drivers and $loads loads"
    }
  }
  check_cells

  # Read the revision from the cells that drive the loaded nets of the pairs
  set revision 0
  for {set bit 0} {$bit < 8} {incr bit} {
    set net [[find_pin "$revision_pairs\[$bit\].u_high" H] getNet]
    if {$net ne "NULL" && [lindex [net_pins $net] 1] > 0} {
      set revision [expr {$revision | (1 << $bit)}]
    }
  }
  puts [format "metal_eco: the revision pairs now give 0x%02X" $revision]

  # Remove the wires of the changed nets
  set file [open $changed_list w]
  foreach name [lsort [dict keys $changed]] {
    puts $file $name
    lassign [net_pins [$block findNet $name]] drivers loads
    puts "metal_eco: net $name changed, $drivers drivers and $loads loads"
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  close $file
  puts "metal_eco: [dict size $changed] nets changed"

  # Route the changed nets globally, with the wires of every other net held aside
  # The global router removes the wires of each net whose pins it saw change, so the other nets' wires are detached
  # while it runs, as in the repair stage.
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      lappend held $net $wire
    }
  }
  global_route -end_incremental -congestion_report_file $build/reports/metal_eco_congestion.rpt
  foreach {net wire} $held {
    $wire attach $net
  }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  set file [open $time_list w]
  puts $file [list global $seconds]
  close $file
  puts [format "metal_eco: incremental global route in %.1f s" $seconds]
  write_db $build/7_metal_eco_global.odb
  exit
}

# Route the changed nets
if {$step eq "route"} {
  # Remove the wires of the nets on pins that an earlier attempt could not reach, as in the repair stage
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
      puts "metal_eco: $name routed afresh for a pin without access"
    }
  }

  # Take the non-default rules off the clock nets for the route, as in the repair stage
  # The router reads the tapered pin connections of a routed clock net as violations of the rule's spacing and
  # reroutes hundreds of nets to clear them.
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }

  # Route in detail
  set start [clock milliseconds]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/reports/metal_eco_route_drc.rpt \
    -output_maze $build/logs/metal_eco_route_maze.log -droute_end_iter $router_iterations -drc_report_iter_step 8 \
    -verbose 1} message]
  set text [utl::teeStringEnd]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  if {$failed} {
    set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $blocked] == 0} {
      error $message
    }
    set file [open $blocked_list a]
    foreach {- name} $blocked {
      puts $file $name
      puts "metal_eco: no access point on $name"
    }
    close $file
    exit 3
  }
  set file [open $time_list a]
  puts $file [list detailed $seconds]
  close $file
  puts [format "metal_eco: detailed route in %.1f s" $seconds]
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }

  # Check the route's spacing and antennas
  set file [open $build/reports/metal_eco_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
  puts "metal_eco: $violations router violations"
  utl::teeStringBegin
  check_antennas -report_file $build/reports/metal_eco_antennas.rpt
  set text [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $text -> antennas]} {
    error "metal_eco: check_antennas gave no count"
  }
  puts "metal_eco: $antennas nets break the antenna rules"
  if {$violations > 0 || $antennas > 0} {
    error "metal_eco: the route leaves $violations spacing and $antennas antenna violations"
  }
  if {![design_is_routed]} {
    error "metal_eco: the design has unrouted nets"
  }
  write_db $build/7_metal_eco_routed.odb
  exit
}

# Write the final database, DEF and netlist ahead of extraction, which drops the router's patches
if {$step eq "finish"} {
  check_cells
  write_db $build/6_final.odb
  write_def $build/final.def
  write_verilog $build/final.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/final.spef
  file copy -force $build/6_final.odb $build/final.odb
  exit
}

# Time the result on its extraction
set before {}
set file [open $slack_list]
foreach figure [split [string trim [read $file]] \n] {
  dict set before [lindex $figure 1] $figure
}
close $file
set after [report_slack "after"]
puts "metal_eco: [sta::max_slew_violation_count] pins over the slew limit,\
  [sta::max_capacitance_violation_count] over the capacitance limit"

# Compare every net's wiring with the released DEF
set file [open $changed_list]
set changed [split [string trim [read $file]] \n]
close $file
set old_nets [def_nets $build/metal_eco_base.def]
set new_nets [def_nets $build/final.def]
set rerouted {}
dict for {name text} $new_nets {
  if {$name in $changed} continue
  if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $text} {
    lappend rerouted $name
  }
}
set added 0
foreach name $changed {
  if {![dict exists $old_nets $name]} {
    incr added
  }
}
if {[dict size $old_nets] + $added != [dict size $new_nets]} {
  error "metal_eco: [dict size $old_nets] nets released, $added added and [dict size $new_nets] now"
}

# Summarize
puts "metal_eco: nets changed by the patch ([llength $changed]): [join $changed {, }]"
puts "metal_eco: other nets whose wires the router moved ([llength $rerouted]): [join [lrange $rerouted 0 19] {, }]\
  [expr {[llength $rerouted] > 20 ? "and more" : ""}]"
set file [open $time_list]
set total 0
foreach {part seconds} [read $file] {
  puts [format "metal_eco: %s route %.1f s" $part $seconds]
  set total [expr {$total + $seconds}]
}
close $file
puts [format "metal_eco: route time %.1f s" $total]
puts [format "metal_eco: %-6s %-7s %10s %10s %10s %10s" corner slack before_ps after_ps before_tns after_tns]
foreach figure $after {
  lassign $figure - corner setup tns hold
  lassign [dict get $before $corner] - - old_setup old_tns old_hold
  puts [format "metal_eco: %-6s %-7s %10s %10s %10s %10s" $corner setup $old_setup $setup $old_tns $tns]
  puts [format "metal_eco: %-6s %-7s %10s %10s" $corner hold $old_hold $hold]
}
