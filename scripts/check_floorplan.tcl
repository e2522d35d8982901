# Floorplan and scan check

source flow/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set build build/$level
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# Targets of each level
switch $level {
  hju_bank {
    set required_utilization 0.53
    set max_placed_utilization 0.70
    set required_top_layer M6
    set required_supply_layer M6
    set routing_layers {M3 M4 M5 M6}
    set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {ring_scan_in ring_scan_out}}
    set bank_scan_inputs {}

    # Requests on the west half, results on the east half, clock, ring and scan in the middle
    proc pin_rule {name} {
      switch -glob -- $name {
        req_* { return {south 0.0 0.5} }
        res_* { return {south 0.5 1.0} }
        clk { return {south 0.47 0.53} }
        default { return {south 0.4 0.6} }
      }
    }

    # Bucket SRAMs in one row at the north edge as MY and R0 pairs, the match store facing inward
    proc check_macros {} {
      global block core dbu
      set buckets {}
      set match_stores {}
      foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
          fakeram_256x128 { lappend buckets [list [[$inst getBBox] xMin] $inst] }
          fakeregfile_64x64 { lappend match_stores $inst }
        }
      }
      set buckets [lmap pair [lsort -integer -index 0 $buckets] {lindex $pair 1}]
      set orientations [lmap inst $buckets {$inst getOrient}]
      set tops [lsort -unique [lmap inst $buckets {[$inst getBBox] yMax}]]
      set gap [expr {[$core yMax] - [lindex $tops 0]}]
      result "bucket SRAM row" [expr {[llength $buckets] == 4 && [llength $tops] == 1 && $gap <= round(0.54 * $dbu)}] \
        "[llength $buckets] SRAMs, [llength $tops] top edges, [microns $gap] um below the core top"
      set channels {}
      foreach {west east} $buckets {
        lappend channels [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      }
      result "bucket SRAM orientation" [expr {$orientations eq {MY R0 MY R0} && [llength $channels] == 2 && [lindex [lsort -real $channels] 0] > 0}] \
        "$orientations west to east, pin channels $channels um"
      set inward 0
      foreach inst $match_stores {
        set box [$inst getBBox]
        set east_side [expr {[$box xMin] + [$box xMax] > [$core xMin] + [$core xMax]}]
        if {($east_side && [$inst getOrient] eq "R0") || (!$east_side && [$inst getOrient] eq "MY")} {
          set inward 1
        }
      }
      result "match store orientation" [expr {[llength $match_stores] == 1 && $inward}] \
        "[llength $match_stores] match store, pins facing the core: $inward"
    }
  }
  hju_top {
    set required_utilization 0.0
    set max_placed_utilization 0.90
    set required_top_layer M7
    set required_supply_layer M9
    set routing_layers {M4 M5 M6 M7}
    # Core chain k from scan_out[k mod 2] of bank k/2 to port scan_out[k], the ring chain from the last bank
    set scan_chains {}
    for {set chain 0} {$chain < 16} {incr chain} {
      lappend scan_chains [list u_bank[expr {$chain / 2}]/scan_out\[[expr {$chain % 2}]\] scan_out\[$chain\]]
    }
    lappend scan_chains {u_bank7/ring_scan_out ring_scan_out}

    # Bank scan inputs on the nets of the RTL: scan_in[2n + k] into scan_in[k] of bank n, the ring scan in bank order
    set bank_scan_inputs {}
    for {set bank 0} {$bank < 8} {incr bank} {
      foreach k {0 1} {
        lappend bank_scan_inputs [list u_bank$bank/scan_in\[$k\] port:scan_in\[[expr {2 * $bank + $k}]\]]
      }
      set ring_source [expr {$bank == 0 ? "port:ring_scan_in" : "u_bank[expr {$bank - 1}]/ring_scan_out"}]
      lappend bank_scan_inputs [list u_bank$bank/ring_scan_in $ring_source]
    }

    # Input lanes west and result lanes east at the spine's height, the rest at the middle channel's mouth
    proc pin_rule {name} {
      switch -glob -- $name {
        in* { return {west 0.40 0.60} }
        out* { return {east 0.40 0.60} }
        default { return {south 0.488 0.512} }
      }
    }

    # Two rows of four banks, north R0 and south MX, channels of at most 12 um, die about 1.4:1
    proc check_macros {} {
      global block die dbu
      set north {}
      set south {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "hju_bank"} continue
        regexp {(\d+)$} [$inst getName] -> index
        if {$index < 4} {
          lappend north [list $index $inst]
        } else {
          lappend south [list $index $inst]
        }
      }
      set problems {}
      set channels {}
      foreach row [list $north $south] orientation {R0 MX} {
        set row [lsort -integer -index 0 $row]
        set previous ""
        foreach pair $row {
          set inst [lindex $pair 1]
          if {[$inst getOrient] ne $orientation} {
            lappend problems "[$inst getName] is [$inst getOrient]"
          }
          if {$previous ne ""} {
            set channel [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]
            lappend channels [microns $channel]
            if {$channel <= 0 || $channel > round(12.0 * $dbu)} {
              lappend problems "channel of [microns $channel] um before [$inst getName]"
            }
          }
          set previous $inst
        }
      }
      set spine [expr {[[[lindex [lsort -integer -index 0 $north] 0 1] getBBox] yMin] - [[[lindex [lsort -integer -index 0 $south] 0 1] getBBox] yMax]}]
      set aspect [expr {double([$die dx]) / [$die dy]}]
      result "bank rows" [expr {[llength $north] == 4 && [llength $south] == 4 && ![llength $problems]}] \
        "channels [lsort -unique $channels] um, spine [microns $spine] um [lrange $problems 0 2]"
      result "die aspect" [expr {abs($aspect - 1.4) <= 0.05}] "[format %.2f $aspect]:1"
    }
  }
  default {
    error "check: no targets for $level"
  }
}

# Print one result and count a failure
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "check: $name: ok ($detail)"
  } else {
    puts "check: $name: FAIL ($detail)"
    incr failures
  }
}
proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Starting utilization as the floorplan recorded it, and the placed one
set recorded {}
set file [open $build/reports/floorplan.txt]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 2} {
    dict set recorded {*}$line
  }
}
close $file
if {$required_utilization > 0} {
  set start [dict get $recorded starting_utilization]
  result "starting utilization" [expr {abs($start - $core_utilization) <= 0.005 && $core_utilization == $required_utilization}] \
    "[format %.1f [expr {100 * $start}]]% against [format %.0f [expr {100 * $required_utilization}]]%"
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
result "placed utilization" [expr {$placed < $max_placed_utilization}] \
  "[format %.1f [expr {100 * $placed}]]% with scan flops, taps and buffers, limit [format %.0f [expr {100 * $max_placed_utilization}]]%"

# Every instance placed, no cell in a macro or its halo
set unplaced 0
set intruders {}
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
        [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo &&
        ![string match TAPCELL* [[$inst getMaster] getName]]} {
      lappend intruders [$inst getName]
    }
  }
}
result "placement" [expr {$unplaced == 0}] "$unplaced instances unplaced"
result "macro keep-outs" [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within [format %.1f $macro_halo] um of a macro [lrange $intruders 0 2]"

# Signal pins on their edges
proc pin_box {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc pin_edge {bterm} {
  global die
  lassign [pin_box $bterm] x0 y0 x1 y1
  if {$y0 == [$die yMin]} { return south }
  if {$y1 == [$die yMax]} { return north }
  if {$x0 == [$die xMin]} { return west }
  if {$x1 == [$die xMax]} { return east }
  return inside
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr pins
  set name [$bterm getName]
  set expected [pin_rule $name]
  lassign [pin_box $bterm] x0 y0 x1 y1
  set where [pin_edge $bterm]
  set fraction [expr {double($x0 + $x1) / 2 / [$die dx]}]
  if {$where ne "south"} {
    set fraction [expr {double($y0 + $y1) / 2 / [$die dy]}]
  }
  lassign $expected edge from to
  if {$where ne $edge || $fraction < $from || $fraction > $to} {
    lappend misplaced "$name on $where at [format %.2f $fraction]"
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[lsearch $routing_layers $layer] < 0} {
    lappend misplaced "$name on layer $layer"
  }
}
result "pin sides" [expr {[llength $misplaced] == 0}] "$pins pins, [llength $misplaced] off their edge or span [lrange $misplaced 0 2]"

# Macro rows and orientations of the level
check_macros

# Scan: every flop a scan flop, chains traced from the scan inputs
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    dict set flops [$inst getName] $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain [$inst getName]
  }
}
result "scan flops" [expr {[llength $plain] == 0 && [dict size $flops] > 0}] \
  "[dict size $flops] scan flops, [llength $plain] plain [lrange $plain 0 2]"
# Loads of a net, through the buffers and inverters that repair put on it
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[loads_through_buffers $output]
      }
      set bterms [expr {$output eq "NULL" ? {} : [$output getBTerms]}]
      foreach bterm $bterms {
        lappend loads "port:[$bterm getName]"
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Driver of a net, back through the buffers and inverters that repair put on it
proc driver_through_buffers {net} {
  if {$net eq "NULL"} {
    return "nothing"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port:[$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [driver_through_buffers [[$inst findITerm A] getNet]]
    }
    return "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  return "nothing"
}

# Trace each chain from its source, a scan input port or a bank's scan output pin, to the port that ends it
set visited {}
foreach chain $scan_chains {
  lassign $chain scan_in scan_out
  if {[string first / $scan_in] >= 0} {
    set net [[$block findITerm $scan_in] getNet]
  } else {
    set net [[$block findBTerm $scan_in] getNet]
  }
  set length 0
  set last ""
  set problem ""
  while {1} {
    set next ""
    set loads [loads_through_buffers $net]
    foreach iterm $loads {
      if {[string match port:* $iterm]} continue
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        if {$next ne ""} {
          set problem "[$net getName] feeds two scan inputs"
        }
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || $problem ne ""} break
    if {[dict exists $visited [$next getName]]} {
      set problem "[$next getName] is in two chains"
      break
    }
    dict set visited [$next getName] 1
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  set driver [driver_through_buffers [[$block findBTerm $scan_out] getNet]]
  if {$problem eq "" && ($last eq "" || $driver ne "[$last getName]/QN")} {
    set problem "$scan_out is driven from $driver, not from the chain's last flop"
  }
  if {$last ne "" && [regexp {(^|\.)first(\$|\\|$)} [$last getName]]} {
    set problem "it ends on the synchronizer stage [$last getName]"
  }
  result "scan chain $scan_in" [expr {$problem eq "" && $length > 0}] "$length flops to $scan_out $problem"
}

# Bank scan inputs on the nets that the RTL gives them
if {[llength $bank_scan_inputs]} {
  set moved {}
  foreach pair $bank_scan_inputs {
    lassign $pair pin expected
    set iterm [$block findITerm $pin]
    set driver [expr {$iterm eq "NULL" ? "no pin" : [driver_through_buffers [$iterm getNet]]}]
    if {$driver ne $expected} {
      lappend moved "$pin from $driver"
    }
  }
  result "bank scan inputs" [expr {[llength $moved] == 0}] \
    "[llength $bank_scan_inputs] pins, [llength $moved] off the RTL's net [lrange $moved 0 2]"
}

# Every synchronizer's first stage shifts into its own second stage
set firsts 0
set astray {}
foreach name [dict keys $flops] {
  if {![regexp {(^|\.)first(\$|\\|$)} $name]} continue
  incr firsts
  set first [dict get $flops $name]
  set shifted {}
  set captured {}
  foreach load [loads_through_buffers [[$first findITerm QN] getNet]] {
    if {[string match port:* $load]} {
      lappend shifted $load
      continue
    }
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {$pin eq "SI"} {
        lappend shifted [$inst getName]
      } elseif {$pin eq "D"} {
        lappend captured [$inst getName]
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach next [loads_through_buffers [$output getNet]] {
        if {![string match port:* $next] && [[$next getMTerm] getName] eq "D"} {
          lappend captured [[$next getInst] getName]
        }
      }
    }
  }
  if {[llength $shifted] != 1 || [lindex $shifted 0] ni $captured} {
    lappend astray "$name shifts into [join $shifted ,]"
  }
}
result "synchronizer stages" [expr {[llength $astray] == 0}] \
  "$firsts first stages, [llength $astray] not shifting into their second stage [lrange $astray 0 1]"
result "scan coverage" [expr {[dict size $visited] == [dict size $flops]}] \
  "[dict size $visited] of [dict size $flops] scan flops on a chain"

# Routing layers of the settings and of any wire in the database
set top_index [[[ord::get_db_tech] findLayer $max_route_layer] getRoutingLevel]
result "routing layer setting" [expr {$max_route_layer eq $required_top_layer}] "signal routing up to $max_route_layer"
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer_box [$wire getGeometry] {
    set layer [$layer_box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_index} {
      incr high
    }
  }
}
result "routed layers" [expr {$high == 0}] "$high signal wire shapes above $max_route_layer"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
result "supply pins" [expr {[dict keys $supply_layers] eq [list $required_supply_layer]}] \
  "supply pins on [join [dict keys $supply_layers] {, }]"

if {$failures} {
  puts "check: $failures checks FAILED"
  exit 1
}
puts "check: all passed"
