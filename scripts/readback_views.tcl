# Hand-off abstracts and timing views read back

set handoff [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
set pins_dir [expr {[info exists ::env(PINS_DIR)] ? $::env(PINS_DIR) : "doc/pins"}]
set failures 0

proc fail {message} {
  global failures
  puts "readback: FAIL, $message"
  incr failures
}

proc require {path} {
  if {![file exists $path]} {
    puts "READBACK FAIL: $path does not exist"
    exit 1
  }
  return $path
}

# List the pin bits of a Liberty cell
proc liberty_bits {lib_name cell_name} {
  set library [sta::find_liberty $lib_name]
  if {$library eq "NULL"} {
    return {}
  }
  set cell [$library find_liberty_cell $cell_name]
  if {$cell eq "NULL"} {
    return {}
  }
  set bits {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [[$members next] bus_name]
      }
      $members finish
    } else {
      lappend bits [$port bus_name]
    }
  }
  $ports finish
  return $bits
}

# Read the kit's technology
read_lef [require $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read each level's abstract and compare its pins with each timing view
foreach level {hju_bank hju_top} {
  read_lef [require $handoff/$level.lef]
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail "$level.lef has no macro $level"
    continue
  }
  if {[$master getType] ne "BLOCK"} {
    fail "$level.lef gives class [$master getType], not BLOCK"
  }
  set names {}
  set layers {}
  foreach mterm [$master getMTerms] {
    lappend names [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  puts [format "readback: %s.lef: macro %s, class %s, %.3f x %.3f um, %d pins, pin shapes by layer {%s}" \
    $level [$master getName] [$master getType] [expr {[$master getWidth] / double($dbu)}] \
    [expr {[$master getHeight] / double($dbu)}] [llength $names] $layers]
  foreach corner {slow typical fast} {
    read_liberty [require $handoff/${level}_$corner.lib]
    set bits [liberty_bits ${level}_$corner $level]
    set missing [lmap name $names {if {$name in $bits} continue; set name}]
    set extra [lmap name $bits {if {$name in $names} continue; set name}]
    puts [format "readback: %s_%s.lib: cell %s, %d pin bits, %d LEF pins not in it, %d not in the LEF" \
      $level $corner $level [llength $bits] [llength $missing] [llength $extra]]
    if {[llength $bits] == 0 || [llength $missing] > 0 || [llength $extra] > 0} {
      fail "${level}_$corner.lib and $level.lef differ in their pins ([lrange $missing 0 4] / [lrange $extra 0 4])"
    }
  }
}

# Compare the top's abstract with the pin order of each edge
set master [[ord::get_db] findMaster hju_top]
if {$master ne "NULL"} {
  foreach edge {west east south} {
    set file [open [require $pins_dir/$edge.csv]]
    set rows [lsearch -all -inline -not -regexp [split [string trim [read $file]] "\n"] {^(#|index,)}]
    close $file
    set off {}
    foreach row $rows {
      lassign [split $row ,] index name direction layer x y
      set mterm [$master findMTerm $name]
      if {$mterm eq "NULL"} {
        lappend off $name
        continue
      }
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {abs($centre_x - $x) > 0.0005 || abs($centre_y - $y) > 0.0005 || [[$box getTechLayer] getName] ne $layer} {
        lappend off $name
      }
    }
    puts "readback: hju_top.lef against $pins_dir/$edge.csv: [llength $rows] pins, [llength $off] with another centre or layer"
    if {[llength $rows] == 0 || [llength $off] > 0} {
      fail "the $edge edge of hju_top.lef differs from $pins_dir/$edge.csv ([lrange $off 0 4])"
    }
  }
}

# Verdict
if {$failures > 0} {
  puts "READBACK FAIL: $failures views differ"
  exit 1
}
puts "READBACK PASS: abstracts and timing views of both levels"
