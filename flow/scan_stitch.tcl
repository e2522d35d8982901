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

# Sort the scan flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $root {
    clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { error "scan: [$inst getName] is clocked from '$root', neither clk nor ring_clk" }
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

# Split the core flops into a west and an east chain of equal length
set by_x [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [$inst getLocation] 0] $inst}]]
set half [expr {[llength $by_x] / 2}]
set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
set east [lmap entry [lrange $by_x $half end] {lindex $entry 1}]
set chains [list \
  [list core0 scan_in\[0\] scan_out\[0\] [safe_tail [chain_order $west west]]] \
  [list core1 scan_in\[1\] scan_out\[1\] [safe_tail [chain_order $east east]]] \
  [list ring ring_scan_in ring_scan_out [safe_tail [chain_order $ring_flops east]]]]

# Give a port a net of its own with the port's name
# A scan output starts tied low, on a net that other tied pins share, so it always gets a new net.
proc port_net {port_name fresh} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {!$fresh && $net ne "NULL" && [llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 0} {
    return $net
  }
  if {$net ne "NULL"} {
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

# Stitch each chain: scan input, every flop's SI from the QN before it, and a buffer at the scan output
set buffer_master [[ord::get_db] findMaster [lindex $buffer_cell 0]]
set declaration [open $build/scan_chains.tcl w]
puts $declaration "# Scan chains of $level, written by flow/scan_stitch.tcl"
puts $declaration "# Every SDFH stage inverts (QN), so a chain of N flops inverts the shifted bit N times."
foreach chain $chains {
  lassign $chain name scan_in scan_out flops
  if {![llength $flops]} {
    error "scan: chain $name has no flops"
  }
  set previous [port_net $scan_in 0]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst QN]
  }
  set out_net [port_net $scan_out 1]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_scan_out_buffer"]
  [$buffer findITerm [lindex $buffer_cell 1]] connect $previous
  [$buffer findITerm [lindex $buffer_cell 2]] connect $out_net
  set pin_box [[lindex [[$block findBTerm $scan_out] getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round(1.08 * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts $declaration "set scan_chain($name) {$scan_in $scan_out [llength $flops] {[lmap inst $flops {$inst getName}]}}"
  puts "scan: chain $name from $scan_in to $scan_out, [llength $flops] flops, last [[lindex $flops end] getName]"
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
