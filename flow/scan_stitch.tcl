# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

# Find the clock port behind a net, through clock gates and buffers
set roots {}
proc clock_root {net} {
  global roots
  set name [$net getName]
  if {[dict exists $roots $name]} {
    return [dict get $roots $name]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach input {CLK A} {
        set source [$inst findITerm $input]
        if {$source ne "NULL" && [$source getNet] ne "NULL"} {
          set root [clock_root [$source getNet]]
          break
        }
      }
    }
  }
  dict set roots $name $root
  return $root
}

# Sort the scan flops by the clock port behind them
set flops_of {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  dict lappend flops_of [clock_root [[$inst findITerm CLK] getNet]] $inst
}
foreach root [dict keys $flops_of] {
  if {[lsearch -index 1 $scan_chains $root] < 0} {
    error "scan: [llength [dict get $flops_of $root]] flops are clocked from '$root', which no chain takes"
  }
}

# Order flops in columns, each column walked in the opposite direction of the one before
proc serpentine {flops direction} {
  global column_width
  set columns {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend columns [expr {$x / $column_width}] [list $y $x $inst]
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set upward 1
  foreach key $keys {
    set column [lsort -integer -index 0 [dict get $columns $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    foreach entry $column {
      lappend ordered [lindex $entry 2]
    }
    set upward [expr {!$upward}]
  }
  return $ordered
}

# Walk out through the north half of the flops and back through the south half
# A chain then starts and ends near its pins in the middle of the south edge.
set column_width [expr {round(8.0 * $dbu)}]
proc chain_order {flops outward} {
  set by_y [lsort -integer -index 0 [lmap inst $flops {list [lindex [$inst getLocation] 1] $inst}]]
  set half [expr {[llength $by_y] / 2}]
  set south [lmap entry [lrange $by_y 0 [expr {$half - 1}]] {lindex $entry 1}]
  set north [lmap entry [lrange $by_y $half end] {lindex $entry 1}]
  set back [expr {$outward eq "west" ? "east" : "west"}]
  return [concat [serpentine $north $outward] [serpentine $south $back]]
}

# Keep the flops of one clock gate together, in the order of their mean place along the walk
# A scan link between flops of two gates runs between branches that part near the root of the tree, and its hold
# check then carries the on-chip variation of both branches. Links inside one gate share its branch. The walk's
# first and last flops keep their places, so that the chain still starts and ends near its pins.
proc gate_order {flops} {
  if {[llength $flops] < 3} {
    return $flops
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set ranks {}
  set members {}
  set index 0
  foreach inst [lrange $flops 1 end-1] {
    set net [[$inst findITerm CLK] getNet]
    set key [$net getName]
    dict lappend members $key $inst
    dict lappend ranks $key $index
    incr index
  }
  set keys [lsort -real -index 1 [lmap key [dict keys $members] {
    set positions [dict get $ranks $key]
    list $key [expr {double([tcl::mathop::+ {*}$positions]) / [llength $positions]}]
  }]]
  set ordered [list $first]
  foreach entry $keys {
    lappend ordered {*}[dict get $members [lindex $entry 0]]
  }
  lappend ordered $last
  return $ordered
}

# End no chain on a synchronizer's first stage
proc safe_tail {chain} {
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [regexp {(^|\.)first(\$|\\|$)} [[lindex $chain $last] getName]]} {
    set tail [lindex $chain $last]
    lset chain $last [lindex $chain [expr {$last - 1}]]
    lset chain [expr {$last - 1}] $tail
    incr last -1
  }
  return $chain
}

# Location of a chain's end, a port or an instance pin
proc end_x {sink} {
  set block [ord::get_db_block]
  lassign [split $sink :] kind name
  if {$kind eq "port"} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    error "scan: no pin $name"
  }
  return [lindex [$iterm getAvgXY] 1]
}

# Split the flops of each clock into slices by x, one a chain, in the order of the chains' ends
# A slice is walked away from the die's middle and back, so a chain starts and ends near the middle.
set chains {}
foreach root [dict keys $flops_of] {
  set members [lmap chain $scan_chains {expr {[lindex $chain 1] eq $root ? $chain : [continue]}}]
  set members [lsort -integer -index 0 [lmap chain $members {list [end_x [lindex $chain 3]] $chain}]]
  set by_x [lsort -integer -index 0 [lmap inst [dict get $flops_of $root] {list [lindex [$inst getLocation] 0] $inst}]]
  set count [llength $members]
  set total [llength $by_x]
  for {set index 0} {$index < $count} {incr index} {
    set slice [lrange $by_x [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set slice [lmap entry $slice {lindex $entry 1}]
    set center [lindex [lindex $by_x [expr {(2 * $index + 1) * $total / (2 * $count)}]] 0]
    set outward [expr {$center < $middle ? "west" : "east"}]
    lassign [lindex $members $index 1] name clock source sink
    lappend chains [list $name $source $sink [safe_tail [gate_order [chain_order $slice $outward]]]]
  }
}

# Find the flop that a synchronizer's first stage feeds, directly or through its reset gate
proc second_stage {first} {
  foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
          return [$load getInst]
        }
      }
    }
  }
  return ""
}

# Shift each synchronizer's first stage straight into its second stage
# The first stage then feeds its second stage and nothing else in shift too, and no chain ends on it.
set firsts {}
foreach chain $chains {
  foreach inst [lindex $chain 3] {
    if {[regexp {(^|\.)first(\$|\\|$)} [$inst getName]]} {
      lappend firsts $inst
    }
  }
}
foreach first $firsts {
  set second [second_stage $first]
  if {$second eq ""} {
    error "scan: no second stage found behind [$first getName]"
  }
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set flops [lindex $chains $index 3]
    set at [lsearch -exact $flops $second]
    if {$at >= 0} {
      lset chains $index 3 [lreplace $flops $at $at]
    }
  }
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set flops [lindex $chains $index 3]
    set at [lsearch -exact $flops $first]
    if {$at >= 0} {
      lset chains $index 3 [linsert $flops [expr {$at + 1}] $second]
    }
  }
}
puts "scan: [llength $firsts] synchronizer first stages shift into their second stages"

# Give an output port a net of its own with the port's name
# A scan output starts tied low, on a net that other tied pins share, so it always gets a new net.
proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {[$bterm getNet] ne "NULL"} {
    $bterm disconnect
  }
  set existing [$block findNet $port_name]
  if {$existing ne "NULL"} {
    $existing rename "${port_name}_tie"
  }
  set net [odb::dbNet_create $block $port_name]
  $bterm connect $net
  return $net
}

# Net on an output pin, made if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain: scan input, every flop's SI from the QN before it, then the chain's end
# A port end gets a buffer beside its pin. An instance pin end (a bank's scan input at the top) is moved from the
# scan input's net to the chain's last flop, so the top's flops come in front of the bank's chain.
set buffer_master [[ord::get_db] findMaster [lindex $buffer_cell 0]]
set declaration [open $build/scan_chains.tcl w]
puts $declaration "# Scan chains of $level, written by flow/scan_stitch.tcl"
puts $declaration "# Each entry: scan input, end, flop count, flops from the input. Every SDFH stage inverts (QN)."
foreach chain [lsort -dictionary -index 0 $chains] {
  lassign $chain name source sink flops
  if {![llength $flops]} {
    error "scan: chain $name has no flops"
  }
  set source_net [[$block findBTerm $source] getNet]
  set previous $source_net
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst QN]
  }
  lassign [split $sink :] kind sink_name
  if {$kind eq "port"} {
    set out_net [port_net $sink_name]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_scan_out_buffer"]
    [$buffer findITerm [lindex $buffer_cell 1]] connect $previous
    [$buffer findITerm [lindex $buffer_cell 2]] connect $out_net
    set pin_box [[lindex [[$block findBTerm $sink_name] getBPins] 0] getBBox]
    set y [expr {[$pin_box yMin] == [$die yMin] ? [$pin_box yMax] + round(1.08 * $dbu) : [$pin_box yMin] - round(1.08 * $dbu)}]
    $buffer setLocation [$pin_box xMin] $y
    $buffer setPlacementStatus PLACED
  } else {
    set iterm [$block findITerm $sink_name]
    $iterm disconnect
    $iterm connect $previous
  }
  puts $declaration "set scan_chain($name) {$source $sink_name [llength $flops] {[lmap inst $flops {$inst getName}]}}"
  puts "scan: chain $name from $source to $sink_name, [llength $flops] flops, last [[lindex $flops end] getName]"
}
close $declaration

# Drop tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set used 1
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
