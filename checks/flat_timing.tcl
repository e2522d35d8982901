# Flat timing across the bank boundary

set check_name flat_timing
set estimate_clocks ideal
source [file join [file dirname [info script]] flat_design.tcl]

set groups {
  req {req_valid req_data[*]}
  req_credit {req_credit}
  res {res_valid res_data[*]}
  res_credit {res_credit}
  ring {ring_in[*] ring_out[*]}
}

# Find the pins of a port group, on one bank instance or on the bank's own ports
proc group_pins {bank patterns} {
  set pins {}
  foreach pattern $patterns {
    if {$bank eq ""} {
      set found [get_ports -quiet $pattern]
    } else {
      set found [get_pins -quiet $bank/$pattern]
    }
    if {[llength $found] == 0} {
      fail "no pin matches [expr {$bank eq "" ? "" : "$bank/"}]$pattern"
    }
    lappend pins {*}$found
  }
  return $pins
}

# Give the worst slack of the paths through the pins, or nothing where no path is constrained
proc worst_slack {pins side} {
  set worst ""
  foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Report every group of every bank
set places [expr {$estimate ne "" ? [list ""] : $banks}]
set label [expr {$estimate ne "" ? "ESTIMATE, $level alone, parasitics from placement, against its port budgets" : "flat"}]
set failures 0
set overall_setup ""
set overall_hold ""
puts [format "%s: %-8s %-10s %10s %10s" $check_name bank group setup_ps hold_ps]
foreach place $places {
  dict for {group patterns} $groups {
    set pins [group_pins $place $patterns]
    set setup [worst_slack $pins max]
    set hold [worst_slack $pins min]
    set shown {}
    foreach value [list $setup $hold] {
      lappend shown [expr {$value eq "" ? "none" : [format %.1f $value]}]
    }
    set verdict ok
    if {$setup eq "" || $hold eq ""} {
      set verdict "FAIL, no constrained path"
      incr failures
    } elseif {$setup < 0 || $hold < 0} {
      set verdict FAIL
      incr failures
    }
    puts [format "%s: %-8s %-10s %10s %10s %s" $check_name [expr {$place eq "" ? $level : $place}] $group {*}$shown $verdict]
    if {$setup ne "" && ($overall_setup eq "" || $setup < $overall_setup)} {
      set overall_setup $setup
    }
    if {$hold ne "" && ($overall_hold eq "" || $hold < $overall_hold)} {
      set overall_hold $hold
    }
  }
}

# Verdict
if {$overall_setup eq "" || $overall_hold eq ""} {
  fail "no constrained path across the bank ports at $corner, mode $mode ($label)"
}
set summary [format "worst setup %.1f ps, worst hold %.1f ps at %s, mode %s (%s)" $overall_setup $overall_hold $corner $mode $label]
if {$failures > 0} {
  fail "$failures port groups fail, $summary"
}
puts "FLAT_TIMING [expr {$estimate ne "" ? "ESTIMATE PASS" : "PASS"}]: $summary"
