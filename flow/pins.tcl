# Pin order files

# Expand a bus written with its first and last bit
proc expand_pin {name} {
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    set bits {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend bits "$bus\[$bit\]"
    }
    return $bits
  }
  return [list $name]
}

# Read a pin file as a list of {from to names}
proc read_pin_file {path} {
  set regions {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[lindex $line 0] eq "region"} {
      lappend regions [list [lindex $line 1] [lindex $line 2] {}]
      continue
    }
    if {![llength $regions]} {
      error "pins: $path names $line before any region"
    }
    lset regions end 2 [concat [lindex $regions end 2] [expand_pin $line]]
  }
  close $file
  return $regions
}

# Place the pins of a file evenly over their regions of one die edge, on layers taken in turn
# Positions along the edge are in um, the span of a region in fractions of the edge. The south and north edges
# run west to east, the west and east edges north to south.
proc place_pin_file {path edge layers} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set length [expr {$edge in {south north} ? $width : $height}]
  set placed {}
  foreach region [read_pin_file $path] {
    lassign $region from to names
    set pitch [expr {($to - $from) * $length / [llength $names]}]
    set position [expr {$from * $length + $pitch / 2}]
    set turn 0
    foreach name $names {
      if {[$block findBTerm $name] eq "NULL"} {
        error "pins: $name of $path is not a port"
      }
      set layer [lindex $layers [expr {$turn % [llength $layers]}]]
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      set track_pitch [expr {double([$tech_layer getPitch]) / $dbu}]
      set track_offset [expr {double([$tech_layer getOffset]) / $dbu}]
      set track [expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}]
      set wide [expr {double([$tech_layer getWidth]) / $dbu}]
      switch $edge {
        south { set location [list $track 0]; set size [list $wide 0.288] }
        north { set location [list $track $height]; set size [list $wide 0.288] }
        west { set location [list 0 [expr {$height - $track}]]; set size [list 0.288 $wide] }
        east { set location [list $width [expr {$height - $track}]]; set size [list 0.288 $wide] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
      lappend placed $name
      set position [expr {$position + $pitch}]
      incr turn
    }
  }
  puts "pins: [llength $placed] pins of $path on the $edge edge"
  return $placed
}

# Fail on a signal port that no pin file places
proc check_all_pins_placed {placed} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
      error "pins: port [$bterm getName] is in no pin file"
    }
  }
}
