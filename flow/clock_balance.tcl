# Clock arrivals and balancing units

# Late rising arrival of a clock at a pin, at one corner
proc clock_arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> path_corner path_clock]} continue
    if {$path_corner ne $corner || $path_clock ne $clock} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$arrival eq "" || $time > $arrival} {
      set arrival $time
    }
  }
  $paths finish
  return $arrival
}

# Earliest, mean and latest arrival over a list of pins
proc arrival_summary {pins clock corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $clock $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "clock: no arrival of $clock at $corner on [llength $pins] pins"
  }
  return [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Clock pins of the top's own registers, clock gates and banks left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {[string match ICG* $master] || $master eq "hju_bank"} continue
    lappend pins $pin
  }
  return $pins
}

# Centre of an odb box in um
proc box_centre {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Place a clock buffer from a net and return the new net that it drives
proc add_clock_buffer {name master location input} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  $buffer setLocation {*}[lmap value $location {expr {round($value * $dbu)}}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

# Mean centre of the instances of some pins in um
proc pins_centre {pins} {
  set centres [lmap iterm $pins {box_centre [[$iterm getInst] getBBox]}]
  return [list [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $pins]}] \
    [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $pins]}]]
}

# Split pins into groups whose instance centres span at most the given width and height in um
# Each pin joins the first group that it keeps within the span, taking the pins from west to east.
proc pin_groups {pins span} {
  set placed {}
  foreach iterm $pins {
    lappend placed [list $iterm {*}[box_centre [[$iterm getInst] getBBox]]]
  }
  set groups {}
  foreach entry [lsort -real -index 1 $placed] {
    lassign $entry iterm x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] members x0 x1 y0 y1
      set nx0 [expr {min($x0, $x)}]
      set nx1 [expr {max($x1, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set ny1 [expr {max($y1, $y)}]
      if {$nx1 - $nx0 <= $span && $ny1 - $ny0 <= $span} {
        lset groups $index [list [concat $members [list $iterm]] $nx0 $nx1 $ny0 $ny1]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list [list $iterm] $x $x $y $y]
    }
  }
  return [lmap group $groups {lindex $group 0}]
}

# Put one delay buffer between a net and the given loads, and return the buffer's input
proc add_delay {net loads name location master} {
  set output [add_clock_buffer $name $master $location $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return [[[ord::get_db_block] findInst clkbuf_$name] findITerm A]
}

# Balancing unit of a register clock pin: the clock gate above it, or else the leaf net that drives it
proc clock_unit {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list leaf [$iterm getNet]]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [list gate [$inst findITerm CLK]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list leaf [$iterm getNet]]
    }
    set net [$input getNet]
  }
}

# Offset of a unit from the balancing target, by the clock gate's instance name
proc unit_offset {unit} {
  global clock_unit_offsets
  lassign $unit kind object
  if {$kind ne "gate"} {
    return 0.0
  }
  set name [string map {\\ {}} [[$object getInst] getName]]
  foreach {pattern offset} $clock_unit_offsets {
    if {[string match $pattern $name]} {
      return $offset
    }
  }
  return 0.0
}

# Mean late arrival of each balancing unit at the slow corner, as {unit {mean count}}
proc unit_arrivals {clock} {
  sta::worst_slack_cmd max
  set sums {}
  foreach pin [register_clock_pins $clock] {
    set time [clock_arrival $pin $clock slow]
    if {$time eq ""} continue
    set unit [clock_unit [sta::sta_to_db_pin $pin]]
    if {[dict exists $sums $unit]} {
      lassign [dict get $sums $unit] sum count
      dict set sums $unit [list [expr {$sum + $time}] [incr count]]
    } else {
      dict set sums $unit [list $time 1]
    }
  }
  return [dict map {unit pair} $sums {list [expr {[lindex $pair 0] / [lindex $pair 1]}] [lindex $pair 1]}]
}

# Take out a balancing buffer that drives a unit's pins, if there is one, and reconnect its loads above it
# Where a balancing buffer of the unit stands above the one at the pins, the one above goes instead, so that a leaf
# split into groups keeps each group on its own buffer beside it (a group left on the unit's delay chain at the
# leaf's centre drove registers 245 um apart and missed the clock-pin slew at TT by 106 ps), and
# where a delay buffer is left driving a leaf's registers, it takes the trunk buffer's size, so that no register is
# driven by a delay buffer.
proc net_driver {net} {
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return ""
}

proc remove_trim_buffer {pins} {
  global trunk_buffer
  set net [[lindex $pins 0] getNet]
  set driver [net_driver $net]
  if {$driver eq "" || ![string match clkbuf_*_trim_* [$driver getName]]} {
    return 0
  }
  set upstream [[$driver findITerm A] getNet]
  set above [net_driver $upstream]
  if {$above ne "" && [string match clkbuf_*_trim_* [$above getName]]} {
    set driver $above
    set net $upstream
    set upstream [[$driver findITerm A] getNet]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $upstream
    }
  }
  [$driver findITerm A] disconnect
  [$driver findITerm Y] disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set left [net_driver [[lindex $pins 0] getNet]]
  set gate [string match ICG* [[[[lindex $pins 0] getInst] getMaster] getName]]
  if {!$gate && $left ne "" && [string match clkbuf_*_trim_* [$left getName]] && [[$left getMaster] getName] ne $trunk_buffer} {
    $left swapMaster [[ord::get_db] findMaster $trunk_buffer]
  }
  return 1
}
