# hju_top bank clock pins and trunks

# Bank clock latency at the slow corner from the pin to the mean register
# The core clock's comes from the routed bank's final clock report, the ring clock's from the settings.
proc bank_latency {clock} {
  global bank_clock_latency bank_clock_report
  if {$clock ne "clk"} {
    return [dict get $bank_clock_latency $clock]
  }
  set file [open $bank_clock_report]
  set text [read $file]
  close $file
  if {![regexp {registers mean late arrival at slow ([0-9.]+) ps} $text -> latency]} {
    error "clock: no mean register arrival at slow in $bank_clock_report"
  }
  return $latency
}

# Earliest and latest bank clock arrival at the slow corner from the pin, over registers and SRAM clock pins
# Both come from the routed bank's final clock report, which gives each span from the bank's clock pin.
proc bank_span {clock} {
  global bank_clock_report
  if {$clock ne "clk"} {
    error "clock: the routed bank's report gives no span of $clock"
  }
  set file [open $bank_clock_report]
  set text [read $file]
  close $file
  set earliest ""
  set latest ""
  foreach label {registers {SRAM clock pins}} {
    if {![regexp "clock: $label \\d+ at slow, clk arrival (\[0-9.\]+) to (\[0-9.\]+) ps" $text -> first last]} {
      error "clock: no span of the $label at slow in $bank_clock_report"
    }
    set earliest [expr {$earliest eq "" ? $first : min($earliest, $first)}]
    set latest [expr {$latest eq "" ? $last : max($latest, $last)}]
  }
  return [list $earliest $latest]
}

# Bank pins of a clock
proc bank_clock_pins {clock} {
  set pins {}
  foreach cell [get_cells -filter "ref_name == hju_bank" *] {
    lappend pins [get_pins [get_full_name $cell]/$clock]
  }
  return $pins
}

# Write the arrivals at the bank pins and the top registers, and the bank registers by the bank latency
proc report_bank_clocks {file_name} {
  global corners
  set file [open $file_name w]
  foreach clock {clk ring_clk} {
    foreach corner $corners {
      lassign [arrival_summary [bank_clock_pins $clock] $clock $corner] bank_earliest bank_mean bank_latest bank_count
      lassign [arrival_summary [register_clock_pins $clock] $clock $corner] top_earliest top_mean top_latest top_count
      set line [format "clock: %s at %s, %d bank pins %.1f to %.1f ps, %d top registers %.1f to %.1f ps (mean %.1f)" \
        $clock $corner $bank_count $bank_earliest $bank_latest $top_count $top_earliest $top_latest $top_mean]
      if {$corner eq "slow"} {
        set latency [bank_latency $clock]
        append line [format ", bank mean register by the %.0f ps setting %.1f to %.1f ps" $latency \
          [expr {$bank_earliest + $latency}] [expr {$bank_latest + $latency}]]
        if {$clock eq "clk"} {
          lassign [bank_span $clock] span_earliest span_latest
          append line [format ", bank registers and SRAMs by the routed bank's span %.1f to %.1f ps" \
            [expr {$bank_earliest + $span_earliest}] [expr {$bank_latest + $span_latest}]]
        }
      }
      puts $line
      puts $file $line
    }
  }
  close $file
}

# Buffer a wire from a net to a location in equal steps, vertical leg first, and return the net at its end
proc add_trunk {net from to name} {
  global trunk_buffer trunk_step
  lassign $from x0 y0
  lassign $to x1 y1
  set vertical [expr {abs($y1 - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil($length / $trunk_step - 1e-6)))}]
  for {set step 1} {$step <= $count} {incr step} {
    set distance [expr {$length * $step / $count}]
    if {$distance <= $vertical} {
      set location [list $x0 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]]
    } else {
      set location [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $vertical)}] $y1]
    }
    set net [add_clock_buffer ${name}_$step $trunk_buffer $location $net]
  }
  return $net
}
