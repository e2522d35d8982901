# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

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

# Location of a chain's source or end, a port or an instance pin
proc terminal_location {terminal} {
  set block [ord::get_db_block]
  lassign [split $terminal :] kind name
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "scan: no port $name"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$kind eq "pin"} {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "scan: no pin $name"
    }
    return [lrange [$iterm getAvgXY] 1 2]
  }
  error "scan: $terminal is neither port:NAME nor pin:INSTANCE/PIN"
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

# Find every synchronizer's two stages
set firsts {}
set stages {}
foreach root [dict keys $flops_of] {
  foreach inst [dict get $flops_of $root] {
    if {![regexp {(^|\.)first(\$|\\|$)} [$inst getName]]} continue
    set second [second_stage $inst]
    if {$second eq ""} {
      error "scan: no second stage found behind [$inst getName]"
    }
    lappend firsts $inst
    lappend stages $inst $second
  }
}

# Take for each chain's end the flop nearest its end port, where the settings ask for it
# The top's scan ports sit at the mouth of the middle channel, far from most slices, so a chain that ended in its
# slice would reach its port through a long wire that functional mode times. Synchronizer stages are left out,
# since the first stage must not end a chain and the second is moved behind the first below.
proc end_flops {members pool} {
  global stages scan_end_exclude
  set ends {}
  foreach member $members {
    lassign [terminal_location [lindex $member 1 3]] end_x end_y
    set best ""
    foreach inst $pool {
      if {$inst in $stages || $inst in $ends} continue
      set name [string map {\\ {}} [$inst getName]]
      set excluded 0
      foreach pattern $scan_end_exclude {
        if {[string match $pattern $name]} {
          set excluded 1
        }
      }
      if {$excluded} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend ends $best
  }
  return $ends
}

# Split the flops of each clock into slices by x, one a chain, in the order of the chains' sources
# A slice is walked from its end nearer the chain's source to the far end and back. A chain that takes an end
# flop walks its slice first and then ends on it.
if {![info exists scan_end_near_port]} {
  set scan_end_near_port 0
}
if {![info exists scan_end_exclude]} {
  set scan_end_exclude {}
}
set chains {}
foreach root [dict keys $flops_of] {
  set members [lmap chain $scan_chains {expr {[lindex $chain 1] eq $root ? $chain : [continue]}}]
  set members [lsort -integer -index 0 [lmap chain $members {list [lindex [terminal_location [lindex $chain 2]] 0] $chain}]]
  set pool [dict get $flops_of $root]
  set ends {}
  if {$scan_end_near_port} {
    set ends [end_flops $members $pool]
    set pool [lmap inst $pool {expr {$inst in $ends ? [continue] : $inst}}]
  }
  set by_x [lsort -integer -index 0 [lmap inst $pool {list [lindex [$inst getLocation] 0] $inst}]]
  set count [llength $members]
  set total [llength $by_x]
  for {set index 0} {$index < $count} {incr index} {
    set slice [lrange $by_x [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set west_x [lindex $slice 0 0]
    set east_x [lindex $slice end 0]
    set slice [lmap entry $slice {lindex $entry 1}]
    lassign [lindex $members $index] source_x member
    lassign $member name clock source sink
    set outward [expr {$east_x - $source_x < $source_x - $west_x ? "west" : "east"}]
    set flops [safe_tail [gate_order [chain_order $slice $outward]]]
    if {[llength $ends]} {
      lappend flops [lindex $ends $index]
    }
    lappend chains [list $name $source $sink $flops]
  }
}

# Shift each synchronizer's first stage straight into its second stage
# The first stage then feeds its second stage and nothing else in shift too, and no chain ends on it.
foreach {first second} $stages {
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
# A scan output starts on a net that other pins share (tie cells in a bank, the bank's scan output at the top), so
# it always gets a new net.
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

# Distance in microns from a terminal to a flop
proc distance_to {terminal inst} {
  global dbu
  lassign [terminal_location $terminal] x y
  set box [$inst getBBox]
  set flop_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set flop_y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [format %.1f [expr {double(abs($x - $flop_x) + abs($y - $flop_y)) / $dbu}]]
}

# Stitch each chain: the source's net, every flop's SI from the QN before it, then a buffer beside the end port
# A pin source (a bank's scan output at the top) keeps the net that the RTL gives it, renamed after the pin, and the
# port takes a net of its own. The top's flops then follow the bank's chain, and every bank input keeps its RTL net.
set buffer_master [[ord::get_db] findMaster [lindex $buffer_cell 0]]
set declaration [open $build/scan_chains.tcl w]
puts $declaration "# Scan chains of $level, written by flow/scan_stitch.tcl"
puts $declaration "# Each entry: source, end, flop count, flops from the source. Every SDFH stage inverts (QN)."
foreach chain [lsort -dictionary -index 0 $chains] {
  lassign $chain name source sink flops
  if {![llength $flops]} {
    error "scan: chain $name has no flops"
  }
  lassign [split $source :] source_kind source_name
  lassign [split $sink :] sink_kind sink_name
  if {$sink_kind ne "port"} {
    error "scan: chain $name ends on $sink, which is no port"
  }
  if {$source_kind eq "port"} {
    set source_net [[$block findBTerm $source_name] getNet]
  } else {
    set source_net [[$block findITerm $source_name] getNet]
  }
  if {$source_net eq "NULL"} {
    error "scan: chain $name starts on $source, which has no net"
  }
  if {$source_kind eq "pin"} {
    $source_net rename [string map {/ _} $source_name]
  }

  # Connect the flops in order
  set previous $source_net
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst QN]
  }

  # Drive the end port through a buffer beside its pin
  set out_net [port_net $sink_name]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_scan_out_buffer"]
  [$buffer findITerm [lindex $buffer_cell 1]] connect $previous
  [$buffer findITerm [lindex $buffer_cell 2]] connect $out_net
  set pin_box [[lindex [[$block findBTerm $sink_name] getBPins] 0] getBBox]
  set y [expr {[$pin_box yMin] == [$die yMin] ? [$pin_box yMax] + round(1.08 * $dbu) : [$pin_box yMin] - round(1.08 * $dbu)}]
  $buffer setLocation [$pin_box xMin] $y
  $buffer setPlacementStatus PLACED

  puts $declaration "set scan_chain($name) {$source_name $sink_name [llength $flops] {[lmap inst $flops {$inst getName}]}}"
  puts "scan: chain $name from $source_name to $sink_name, [llength $flops] flops, last [[lindex $flops end] getName],\
    first flop [distance_to $source [lindex $flops 0]] um from the source, last [distance_to $sink [lindex $flops end]] um from the port"
}
close $declaration

# Drop tie cells that drive nothing now
# The revision pairs stay, since a metal change moves a revision bit onto the unused cell of its pair.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  if {[string match *u_revision.* [$inst getName]]} continue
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
