# Flat timing across both levels

set check_name flat_timing
set estimate_clocks ideal
source [file join [file dirname [info script]] flat_design.tcl]

set groups {
  req {req_valid req_data[*]}
  req_credit {req_credit}
  res {res_valid res_data[*]}
  res_credit {res_credit}
  ring {ring_in[*] ring_out[*]}
  resets {rst_n ring_rst_n}
  scan {scan_en test_mode scan_in[*] scan_out[*] ring_scan_in ring_scan_out}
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
set deselected {}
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
    if {$setup eq "" && $hold eq "" && $mode eq "shift"} {
      set verdict "see below"
      lappend deselected [list [expr {$place eq "" ? $level : $place}] $group $pins]
    } elseif {$setup eq "" || $hold eq ""} {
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

# In shift mode a group may carry no timed path only because scan_en, held at 1, deselects the functional data
# inputs of the scan flops that it reaches. With scan_en freed, its paths must then exist, and every one must end on
# the D input of a scan flop.
if {[llength $deselected] > 0} {
  unset_case_analysis [get_ports scan_en]
  foreach entry $deselected {
    lassign $entry place group pins
    set ends {}
    set others {}
    foreach path [find_timing_paths -through $pins -path_delay min_max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set end [get_property $path endpoint]
      set name [get_full_name $end]
      set cell [get_cells -of_objects $end]
      if {[get_property $end lib_pin_name] eq "D" && [get_pins -quiet [get_full_name $cell]/SE] ne ""} {
        dict set ends $name 1
      } else {
        dict set others $name 1
      }
    }
    if {[dict size $ends] == 0 || [dict size $others] > 0} {
      set example [lindex [dict keys $others] 0]
      puts [format "%s: %-8s %-10s no path in shift mode; with scan_en free, %d scan flop D ends and %d other ends%s FAIL" \
        $check_name $place $group [dict size $ends] [dict size $others] [expr {$example eq "" ? "" : ", such as $example"}]]
      incr failures
    } else {
      puts [format "%s: %-8s %-10s no path in shift mode; with scan_en free, all %d ends are scan flop D inputs, ok" \
        $check_name $place $group [dict size $ends]]
    }
  }
  set_case_analysis 1 [get_ports scan_en]
}

# Slew at the kit's cell pins across the flat design, the bank's cells behind its ports among them
# Neither level's own sign-off sees the slew at a bank port's first or last cell: the bank is timed with the
# constraints' port driver and load, and the top with the bank's view, which carries no transition limit.
set slew_violators 0
set slew_worst ""
if {$estimate eq ""} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set listed {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit slew slack]} {
      fail "unparsed slew line: $line"
    }
    incr slew_violators
    if {$slew_worst eq "" || $slew > $slew_worst} {
      set slew_worst $slew
    }
    if {[llength $listed] < 10} {
      lappend listed [format "%s %.1f ps (limit %.1f)" $pin $slew $limit]
    }
  }
  foreach entry $listed {
    puts "$check_name: slew over the limit at $entry"
  }
  if {$slew_violators > 0} {
    puts [format "%s: %d pins over their slew limit, worst %.1f ps FAIL" $check_name $slew_violators $slew_worst]
    incr failures
  } else {
    puts "$check_name: no pin over its slew limit, ok"
  }
} else {
  puts "$check_name: slew not read on the estimate, whose port nets have no wire outside the bank"
}

# Register and SRAM paths of the whole flat design, the unit's own ports left out
# The unit's port budgets count from the mean clock arrival at the top's registers, which the top's sign-off takes.
# Read flat, the constraints take the register nearest the mean over both levels instead, which OpenSTA can't undo,
# so only paths that a register or an SRAM launches are read here, and the port paths are left to the top's sign-off.
set region_failures {}
set region_summary {}
if {$estimate eq ""} {
  set launches [all_registers -clock_pins]
  set endpoints [all_registers -data_pins]
  foreach {master clock_pins} {fakeram_256x128 {clk} fakeregfile_64x64 {rclk wclk}} {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in $clock_pins} {
          lappend launches $pin
        } else {
          lappend endpoints $pin
        }
      }
    }
  }
  set inside {}
  set outside {}
  foreach pin $endpoints {
    if {[regexp {^u_bank\d+/} [get_full_name $pin]]} {
      lappend inside $pin
    } else {
      lappend outside $pin
    }
  }
  puts "$check_name: [llength $inside] register and SRAM inputs inside the banks, [llength $outside] in the top"
  foreach {region pins} [list banks $inside top $outside] {
    if {[llength $pins] == 0} {
      fail "no register or SRAM input in the $region"
    }
    set shown {}
    set region_verdict ok
    foreach side {max min} {
      set worst ""
      set worst_end ""
      foreach path [find_timing_paths -from $launches -to $pins -path_delay $side -group_path_count 1 \
          -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} continue
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_end [get_full_name [get_property $path endpoint]]
        }
      }
      if {$worst eq ""} {
        fail "no constrained $side path to a register or SRAM input in the $region"
      }
      lappend shown [format "%s %.1f ps at %s" [expr {$side eq "max" ? "setup" : "hold"}] $worst $worst_end]
      if {$worst < 0} {
        set region_verdict FAIL
      }
      dict set region_summary $region $side $worst
    }
    if {$region_verdict ne "ok"} {
      lappend region_failures $region
    }
    puts "$check_name: register and SRAM paths in the $region, [join $shown {, }] $region_verdict"
  }
} else {
  puts "$check_name: register paths not read on the estimate, which holds one bank and no top"
}

# Verdict
if {$overall_setup eq "" || $overall_hold eq ""} {
  fail "no constrained path across the bank ports at $corner, mode $mode ($label)"
}
set summary [format "worst setup %.1f ps, worst hold %.1f ps at %s, mode %s (%s)" $overall_setup $overall_hold $corner $mode $label]
if {$slew_violators > 0} {
  fail [format "%d pins over their slew limit (worst %.1f ps), %d port groups fail, %s" $slew_violators $slew_worst \
    [expr {$failures - 1}] $summary]
}
if {$failures > 0} {
  fail "$failures port groups fail, $summary"
}
if {[llength $region_failures] > 0} {
  fail "register and SRAM paths fail in the [join $region_failures { and the }], $summary"
}
if {$estimate eq ""} {
  append summary [format "; register and SRAM paths setup %.1f ps, hold %.1f ps in the banks, setup %.1f ps, hold %.1f ps in the top" \
    [dict get $region_summary banks max] [dict get $region_summary banks min] [dict get $region_summary top max] [dict get $region_summary top min]]
}
puts "FLAT_TIMING [expr {$estimate ne "" ? "ESTIMATE PASS" : "PASS"}]: $summary"
