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

# Take the bank clock pins off the core and ring clock nets
# Each bank pin leads a tree of its own, so the banks get trunks of their own once the register trees are built.
source flow/clock_balance.tcl
if {$level eq "hju_top"} {
  source flow/hju_top.clocks.tcl
  set bank_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hju_bank"} continue
    foreach clock {clk ring_clk} {
      set iterm [$inst findITerm $clock]
      dict lappend bank_pins $clock [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  puts "clock: [llength [dict get $bank_pins clk]] banks taken off clk and ring_clk"
}

# Build the tree
# At the top the clock gates are the only sinks with an insertion delay, and the builder's separate tree for
# them clocked the gated registers up to 140 ps after the others, so the top builds one tree for all sinks.
set tree_options {}
if {$level eq "hju_top"} {
  set tree_options -no_insertion_delay
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  -balance_levels -repair_clock_nets {*}$tree_options

# Balance the clock gates and the leaf nets of the ungated registers
# The builder balances gated branches only coarsely. Each unit, a clock gate or the ungated registers of one leaf
# net, gets delay buffers ahead of it until its registers' mean arrival lies within the tolerance of a target
# near the latest units, and a unit that overshoots loses one of them again.
estimate_parasitics -placement
set trim_index 0
foreach clock {clk ring_clk} {
  set units [unit_arrivals $clock]
  set total 0
  dict for {unit pair} $units {
    incr total [lindex $pair 1]
  }
  set covered 0
  foreach pair [lsort -real -index 0 [dict values $units]] {
    set target [lindex $pair 0]
    incr covered [lindex $pair 1]
    if {$covered >= $trim_percentile * $total} break
  }
  for {set round 1} {$round <= $trim_rounds} {incr round} {
    set arrivals [lmap pair [dict values $units] {lindex $pair 0}]
    set changed 0
    dict for {unit pair} $units {
      lassign $unit kind object
      if {$kind eq "gate"} {
        set pins [list $object]
      } else {
        set pins {}
        foreach iterm [$object getITerms] {
          set master [[$iterm getInst] getMaster]
          if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend pins $iterm
          }
        }
      }
      set error [expr {[lindex $pair 0] - $target - [unit_offset $unit]}]
      if {$error > $trim_tolerance} {
        for {set step 0} {$step < max(1, int($error / $delay_step))} {incr step} {
          if {![remove_trim_buffer $pins]} break
          incr changed
        }
      } elseif {$error < -$trim_tolerance} {
        # A leaf's registers can lie far apart once placement has moved them, so the first buffer is split into
        # one for each group of them no wider than the tree's clusters, and the later ones drive those.
        set groups [expr {$kind eq "leaf" ? [pin_groups $pins $sink_cluster_diameter] : [list $pins]}]
        set master [expr {$kind eq "leaf" ? $trunk_buffer : $delay_buffer}]
        set loads {}
        foreach group $groups {
          lappend loads [add_delay [[lindex $group 0] getNet] $group ${clock}_trim_[incr trim_index] \
            [pins_centre $group] $master]
        }
        set location [pins_centre $pins]
        for {set step 1} {$step < max(1, int(-$error / $delay_step))} {incr step} {
          set loads [list [add_delay [[lindex $loads 0] getNet] $loads ${clock}_trim_[incr trim_index] $location \
            $delay_buffer]]
        }
        incr changed
      }
    }
    puts [format "clock: %s round %d, target %.1f ps, %d units from %.1f to %.1f ps, %d changed" $clock $round \
      $target [dict size $units] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $changed]
    if {$changed == 0} break
    estimate_parasitics -placement
    set units [unit_arrivals $clock]
  }
  set arrivals [lmap pair [dict values $units] {lindex $pair 0}]
  puts [format "clock: %s balanced, %d units from %.1f to %.1f ps" $clock [dict size $units] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Drive the bank clock pins from trunks of their own, up the middle channel and along the spine
# Each trunk branches twice in the spine and ends in one buffer per bank column, midway between the pins of its
# north and south bank, so that all eight pins are reached through equal buffers and equal lengths of wire.
if {$level eq "hju_top"} {
  foreach clock {clk ring_clk} {
    set pairs [dict get $bank_pins $clock]
    set root [lindex $pairs 0 1]
    set source [box_centre [[lindex [$root getBTerms] 0] getBBox]]
    set columns {}
    foreach pair $pairs {
      set iterm [lindex $pair 0]
      lassign [box_centre [$iterm getBBox]] x y
      dict lappend columns [expr {round($x)}] [list $iterm $x $y]
    }
    set taps {}
    foreach key [lsort -integer [dict keys $columns]] {
      set pins [dict get $columns $key]
      set y [expr {([lindex $pins 0 2] + [lindex $pins end 2]) / 2.0}]
      lappend taps [list [list [lindex $pins 0 1] $y] [lmap pin $pins {lindex $pin 0}]]
    }
    if {[llength $taps] != 4} {
      error "clock: expected four bank columns on $clock, found [llength $taps]"
    }
    lassign [lindex $taps 0 0] x0 spine_y
    set x1 [lindex $taps 1 0 0]
    set x2 [lindex $taps 2 0 0]
    set x3 [lindex $taps 3 0 0]
    set west [list [expr {($x0 + $x1) / 2}] $spine_y]
    set east [list [expr {($x2 + $x3) / 2}] $spine_y]
    set centre [list [expr {($x0 + $x1 + $x2 + $x3) / 4}] $spine_y]
    set centre_net [add_trunk $root $source $centre ${clock}_bank_root]
    foreach side {west east} branch [list $west $east] pair {{0 1} {2 3}} {
      set branch_net [add_trunk $centre_net $centre $branch ${clock}_bank_$side]
      foreach column $pair {
        lassign [lindex $taps $column] location pins
        set tap_net [add_trunk $branch_net $branch $location ${clock}_bank_column$column]
        foreach iterm $pins {
          $iterm connect $tap_net
        }
      }
    }
    puts [format "clock: %s trunk from (%.1f, %.1f) to the spine at (%.1f, %.1f) and eight bank pins" $clock {*}$source {*}$centre]
  }

  # Delay the register trees so that the top's registers see each clock with the banks' registers
  # A bank pin leads the bank's registers by the bank's clock latency. The delay goes in front of the top's tree,
  # so that the banks keep the shortest insertion, and is added a buffer at a time while it narrows the gap.
  # For the core clock the gap is taken between the middles of the two levels' spans, since the skew limit over
  # both levels spans the earliest to the latest sink of either level: the routed bank's registers reach from
  # 64 ps before their mean to 23 ps after it, and the top's from 24 ps before to 42 ps after (release-7 at SS),
  # so with the means balanced the top's latest register came 106 ps after the banks' earliest sink. The ring
  # clock's sinks are not under that limit, and the routed bank's report gives no span for it: it keeps the means.
  estimate_parasitics -placement
  foreach clock {clk ring_clk} {
    set root [lindex [dict get $bank_pins $clock] 0 1]
    set trunk_input [[$block findInst clkbuf_${clock}_bank_root_1] findITerm A]
    set register_loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $trunk_input} {
        lappend register_loads $iterm
      }
    }
    set bank_mean [lindex [arrival_summary [bank_clock_pins $clock] $clock slow] 1]
    lassign [arrival_summary [register_clock_pins $clock] $clock slow] register_earliest register_mean register_latest
    if {$clock eq "clk"} {
      lassign [bank_span $clock] span_earliest span_latest
      set gap [expr {$bank_mean + ($span_earliest + $span_latest) / 2.0 - ($register_earliest + $register_latest) / 2.0}]
      puts [format "clock: %s bank pins at %.1f ps, bank sinks %.1f to %.1f ps by the routed bank's span,\
        top registers %.1f to %.1f ps (mean %.1f), gap between the middles %.1f ps" $clock $bank_mean \
        [expr {$bank_mean + $span_earliest}] [expr {$bank_mean + $span_latest}] $register_earliest $register_latest \
        $register_mean $gap]
    } else {
      set gap [expr {$bank_mean + [bank_latency $clock] - $register_mean}]
      puts [format "clock: %s bank pins at %.1f ps, top registers at %.1f ps, gap to the bank registers %.1f ps" \
        $clock $bank_mean $register_mean $gap]
    }
    if {$gap >= 0} {
      set side registers
      set loads $register_loads
      set pins [register_clock_pins $clock]
    } else {
      set side banks
      set loads [list $trunk_input]
      set pins [bank_clock_pins $clock]
    }
    set location [box_centre [[[lindex $loads 0] getInst] getBBox]]
    set start [lindex [arrival_summary $pins $clock slow] 1]
    set added 0.0
    set count 0
    set step 0.0
    while {abs($gap) - $added > ($count == 0 ? $delay_threshold : $step / 2)} {
      set loads [list [add_delay $root $loads ${clock}_${side}_delay_$count $location $delay_buffer]]
      incr count
      estimate_parasitics -placement
      set added [expr {[lindex [arrival_summary $pins $clock slow] 1] - $start}]
      set step [expr {$added / $count}]
    }
    puts [format "clock: %s %d delay buffers ahead of the %s, %.1f ps" $clock $count $side $added]
  }
}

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

# Time the tree, then place the SRAM clocks against the registers' late arrival at the slow corner
# The skew limit over both levels counts the SRAM clock pins with the registers. An SRAM fed near the root arrives
# with fewer buffers than the registers, and its lead grows from the fast to the slow corner, so the SRAMs are
# placed against the slow corner, where the registers arrive latest and the lead is widest.
detailed_placement
estimate_parasitics -placement
report_worst_slack -min
proc early_arrival {pin} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}
proc late_arrival {pin} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}
set arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set arrival [late_arrival $pin]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_clock_lead}]
puts [format "clock: mean late register arrival %.1f ps at slow, SRAM clock target %.1f ps" \
  [expr {$target + $sram_clock_lead}] $target]

# List the buffered nets of the register and gate trees, which carry no clock gate
set taps {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![string match clkbuf* [$driver getName]]} continue
    set root [tree_root $net]
    if {$root eq ""} continue
    set arrival [late_arrival [get_pins [$driver getName]/[[$iterm getMTerm] getName]]]
    if {$arrival eq ""} continue
    lappend taps [list $net $root $arrival {*}[$driver getLocation]]
  }
}

# Find the tap whose arrival, with a given delay to the SRAM, lies nearest the target
proc ranked_taps {root delay count} {
  global taps target
  set ranked {}
  foreach tap $taps {
    lassign $tap net tap_root arrival tap_x tap_y
    if {$tap_root ne $root} continue
    lappend ranked [list [expr {abs($arrival + $delay - $target)}] $net $arrival \
      [list [expr {$tap_x / 1000.0}] [expr {$tap_y / 1000.0}]]]
  }
  return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lrange $entry 1 end}]
}
proc nearest_tap {root delay} {
  return [lindex [ranked_taps $root $delay 1] 0]
}

# Drive each SRAM's clock pins through two buffers of their own from the tap nearest the target arrival
# The first buffer stands beside the tap's driver, so the long wire up the pin channel loads no trunk of the
# register tree, and the second one beside the pins, so that wire drives one input. The delay from the tap to the
# pins is first the setting's estimate; once the buffers stand, each SRAM's own delay is measured, and an SRAM
# that misses the target by more than the tolerance is placed again, as below.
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
set sram_buffers {}
dict for {name pairs} $sram_pins {
  lassign [lindex $pairs 0] iterm root
  set box [$iterm getBBox]
  set pin_location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  set tap [nearest_tap $root $sram_path_delay]
  if {$tap eq ""} {
    error "clock: no tap of $root for $name"
  }
  lassign $tap best best_arrival best_location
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
  dict set sram_buffers $name [list ${buffer_name}_0 $root $best_arrival [lindex $pairs 0 0]]
  puts [format "clock: %s on %s, which has the clock at %.1f ps at slow" $name [$best getName] $best_arrival]
}
estimate_parasitics -placement
report_worst_slack -max
# Try the taps that the measured delay calls for, one at a time, and keep the SRAM on the one nearest the target
# The delay from a tap to the pins changes with the tap's place, so each candidate is measured where it stands.
proc move_sram_buffer {buffer net location} {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  $buffer setLocation {*}[lmap value $location {expr {round($value * 1000)}}]
}
set moved 0
dict for {name entry} $sram_buffers {
  lassign $entry buffer_name root tap_arrival iterm
  set pin [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  set arrival [late_arrival $pin]
  if {$arrival eq ""} {
    error "clock: no arrival at [get_full_name $pin]"
  }
  set delay [expr {$arrival - $tap_arrival}]
  if {abs($arrival - $target) <= $sram_clock_tolerance} {
    puts [format "clock: %s at %.1f ps at slow, %.1f ps from its tap" $name $arrival $delay]
    continue
  }
  set buffer [$block findInst $buffer_name]
  set best [list [[$buffer findITerm A] getNet] [$buffer getLocation] $arrival]
  foreach candidate [ranked_taps $root $delay $sram_tap_trials] {
    lassign $candidate net new_arrival location
    if {[$net getName] eq [[lindex $best 0] getName]} continue
    move_sram_buffer $buffer $net $location
    estimate_parasitics -placement
    set trial [late_arrival $pin]
    puts [format "clock: %s tried on %s: %.1f ps at slow" $name [$net getName] $trial]
    if {abs($trial - $target) < abs([lindex $best 2] - $target)} {
      set best [list $net [lmap value $location {expr {round($value * 1000)}}] $trial]
    }
  }
  lassign $best net location best_arrival
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  $buffer setLocation {*}$location
  estimate_parasitics -placement
  incr moved
  puts [format "clock: %s at %.1f ps at slow, placed on %s at %.1f ps" $name $arrival [$net getName] $best_arrival]
}
puts "clock: $moved SRAMs placed again"

# Tie the new buffers to the supplies and legalize the tree buffers
global_connect
detailed_placement
estimate_parasitics -placement
set stage_name cts_tree
source flow/clock_report.tcl
if {$level eq "hju_top"} {
  report_bank_clocks $report.banks.txt
}
foreach pair $macro_clock_pins {
  set iterm [lindex $pair 0]
  set pin [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  puts [format "clock: %s/%s arrival %.1f ps early at fast, %.1f ps late at slow" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [early_arrival $pin] [late_arrival $pin]]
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
if {$level eq "hju_top"} {
  report_bank_clocks $report.banks.txt
}

write_db $build/4_cts.odb
