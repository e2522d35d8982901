# Revision tie pairs

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "hju_bank"}]
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "build/$level/final.odb"}]
set nodes {u_ring.u_revision}
set bits 8
set distance_limit 3.0

proc fail {message} {
  puts "REVISION_TIES FAIL: $message"
  exit 1
}

# Read the database
if {![file exists $design]} {
  fail "$design does not exist"
}
puts "revision_ties: $level from $design"
if {[catch {read_db $design} message]} {
  fail "cannot read $design: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  fail "the database holds no block $level"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Collect the pair cells of every node by name
set cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\.g_bit\[(\d+)\]\.u_(high|low)$} $name -> node bit side] && $node in $nodes} {
    dict set cells $node $bit $side $inst
  }
}

# Net on a cell's output and the other pins on it
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc loads {net} {
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}
proc drivers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      incr count
    }
  }
  return $count
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Judge each bit of each node: both cells placed and close, one driving the bit's net alone, the other nothing
set failures {}
foreach node $nodes {
  set problems {}
  set value 0
  set widest 0.0
  for {set bit 0} {$bit < $bits} {incr bit} {
    set found {}
    if {[dict exists $cells $node $bit]} {
      set found [dict get $cells $node $bit]
    }
    set missing {}
    foreach side {high low} prefix {TIEHI TIELO} {
      if {![dict exists $found $side]} {
        lappend missing "u_$side missing"
      } elseif {![string match $prefix* [[[dict get $found $side] getMaster] getName]]} {
        lappend missing "u_$side is [[[dict get $found $side] getMaster] getName]"
      } elseif {![[dict get $found $side] isPlaced]} {
        lappend missing "u_$side unplaced"
      }
    }
    if {[llength $missing] > 0} {
      lappend problems "bit $bit: [join $missing {, }]"
      continue
    }
    set high [dict get $found high]
    set low [dict get $found low]
    lassign [centre $high] high_x high_y
    lassign [centre $low] low_x low_y
    set distance [expr {hypot($high_x - $low_x, $high_y - $low_y) / $dbu}]
    set widest [expr {max($widest, $distance)}]
    if {$distance > $distance_limit} {
      lappend problems [format "bit %d: cells %.2f um apart" $bit $distance]
    }
    set high_loads [loads [output_net $high]]
    set low_loads [loads [output_net $low]]
    if {($high_loads > 0) == ($low_loads > 0)} {
      lappend problems "bit $bit: the high cell drives $high_loads pins and the low cell $low_loads"
      continue
    }
    set used [expr {$high_loads > 0 ? $high : $low}]
    set net [output_net $used]
    if {[drivers $net] != 1} {
      lappend problems "bit $bit: net [$net getName] has [drivers $net] drivers"
    }
    if {$used eq $high} {
      set value [expr {$value | (1 << $bit)}]
    }
  }
  set pairs [expr {[dict exists $cells $node] ? [dict size [dict get $cells $node]] : 0}]
  if {$pairs > $bits} {
    lappend problems "[expr {$pairs - $bits}] bits beyond $bits"
  }
  if {[llength $problems] > 0} {
    puts "revision_ties: $node: FAIL ([join $problems {; }])"
    lappend failures "$node: [lindex $problems 0]"
  } else {
    puts [format "revision_ties: %s: %d pairs, cells at most %.2f um apart, reads 0x%02X" $node $bits $widest $value]
  }
}

# Verdict
if {[llength $failures] > 0} {
  fail "$level, [join $failures {, }]"
}
puts "REVISION_TIES PASS: $level, [expr {2 * $bits}] cells in each of [join $nodes {, }]"
