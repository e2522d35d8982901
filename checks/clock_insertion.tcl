# Clock insertion and skew over both levels

set check_name clock_insertion
set estimate_clocks propagated
source [file join [file dirname [info script]] flat_design.tcl]

# A bank alone is held to its share of the insertion budget
if {$estimate ne ""} {
  set insertion_limit 300.0
} else {
  set insertion_limit 595.0
}
set skew_limit 100.0

# Collect the sinks of clk: register clock pins outside the clock gates, and every SRAM clock pin
set sinks {}
set gates 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    incr gates
    continue
  }
  lappend sinks $pin
}
set srams 0
foreach {master pins} {fakeram_256x128 {clk} fakeregfile_64x64 {rclk wclk}} {
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    incr srams
    foreach name $pins {
      set pin [get_pins [get_full_name $cell]/$name]
      if {$pin ni $sinks} {
        lappend sinks $pin
      }
    }
  }
}
puts "$check_name: [llength $sinks] clock pins of registers and $srams SRAMs, $gates clock gates left out"
if {$srams == 0} {
  fail "no SRAM found"
}

# Take the late rising arrival of clk at each sink
set arrivals {}
set other 0
set unclocked {}
foreach pin $sinks {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {"clk" ni $clocks} {
    incr other
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no arrival at [get_full_name $pin]"
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] sinks reached by no clock, such as [lrange $unclocked 0 2]"
}
if {[llength $arrivals] == 0} {
  fail "no sink of clk"
}
puts "$check_name: [llength $arrivals] sinks of clk, $other sinks of ring_clk left out"

# Report the extremes and judge them
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
set sram_latest 0.0
foreach pair $arrivals {
  if {[regexp {/(clk|rclk|wclk)$} [lindex $pair 1]]} {
    set sram_latest [expr {max($sram_latest, [lindex $pair 0])}]
  }
}
puts [format "$check_name: earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "$check_name: latest %.1f ps at %s" $latest $latest_pin]
puts [format "$check_name: latest at an SRAM %.1f ps" $sram_latest]

# Report the mean arrival at each level's registers
# The unit's port budgets count from the mean at the top's registers, which is where the chip's tree must clock the
# neighbors' lane registers.
if {$estimate eq ""} {
  foreach region {top banks} {
    set sum 0.0
    set count 0
    foreach pair $arrivals {
      lassign $pair arrival name
      if {[regexp {/(clk|rclk|wclk)$} $name]} continue
      if {[regexp {^u_bank\d+/} $name] == ($region eq "banks")} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    if {$count == 0} {
      fail "no register of clk in the $region"
    }
    puts [format "$check_name: mean at the %s registers %.1f ps over %d registers" [expr {$region eq "top" ? "top's" : "banks'"}] \
      [expr {$sum / $count}] $count]
  }
}
set label [expr {$estimate ne "" ? "ESTIMATE, $level alone, parasitics from placement" : "flat"}]
set failures {}
if {$latest > $insertion_limit} {
  lappend failures [format "insertion %.1f ps over %.0f ps" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
}
if {[llength $failures] > 0} {
  fail "[join $failures {, }] at $corner ($label)"
}
puts [format "CLOCK_INSERTION %s: insertion %.1f ps, skew %.1f ps at %s (%s)" [expr {$estimate ne "" ? "ESTIMATE PASS" : "PASS"}] $latest $skew $corner $label]
