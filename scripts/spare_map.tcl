# Spare cell map

set databases [dict create \
  hju_bank [expr {[info exists ::env(BANK_DATABASE)] ? $::env(BANK_DATABASE) : "build/hju_bank/final.odb"}] \
  hju_top [expr {[info exists ::env(TOP_DATABASE)] ? $::env(TOP_DATABASE) : "build/hju_top/final.odb"}]]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "doc/spares.rst"}]

proc fail {message} {
  puts "spare_map: FAIL: $message"
  exit 1
}

# Open a database of its own, or fail on a missing file
proc open_block {path level} {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [[$chip getBlock] getName] ne $level} {
    fail "$path holds no block $level"
  }
  return [$chip getBlock]
}

# Rows of the spare area, cut as flow/spares.tcl cuts them: every row, or those of the spine with the channel mouths
# beside it, less the macros with their halo and the hard blockages
proc spare_rows {block} {
  global macro_halo spare_region spare_mouth_depth
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set halo [expr {round($macro_halo * $dbu)}]
    if {[$inst getHalo] ne "NULL"} {
      set halo [[$inst getHalo] xMin]
    }
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || ([$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100)} continue
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set regions [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  if {$spare_region eq "spine"} {
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set spine_low [$die yMin]
    set spine_high [$die yMax]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$y1 <= $middle} {
        set spine_low [expr {max($spine_low, $y1)}]
      } elseif {$y0 >= $middle} {
        set spine_high [expr {min($spine_high, $y0)}]
      }
    }
    set depth [expr {round($spare_mouth_depth * $dbu)}]
    set regions [list [list [$die xMin] [expr {$spine_low - $depth}] [$die xMax] [expr {$spine_high + $depth}]]]
  }
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach region $regions {
      lassign $region x0 y0 x1 y1
      if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && $x1 > [$box xMin] && $x0 < [$box xMax]} {
        lappend spans [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]
      }
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
      } else {
        lappend merged $span
      }
    }
    foreach span $merged {
      set pieces [list [list [lindex $span 0] [$box yMin] [lindex $span 1] [$box yMax]]]
      foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        set kept {}
        foreach piece $pieces {
          lassign $piece x0 y0 x1 y1
          if {$y1 <= $ky0 || $y0 >= $ky1 || $x1 <= $kx0 || $x0 >= $kx1} {
            lappend kept $piece
            continue
          }
          if {$x0 < $kx0} {
            lappend kept [list $x0 $y0 $kx0 $y1]
          }
          if {$x1 > $kx1} {
            lappend kept [list $kx1 $y0 $x1 $y1]
          }
        }
        set pieces $kept
      }
      lappend segments {*}$pieces
    }
  }
  return $segments
}

# Simple table in reStructuredText
proc table {file header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $file $rule
  puts $file [string trimright [join [lmap cell $header width $widths {format %-*s $width $cell}] "  "]]
  puts $file $rule
  foreach row $rows {
    puts $file [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
  }
  puts $file $rule
  puts $file ""
}

# Gather each level's clusters, kinds and farthest point
set levels {}
dict for {level path} $databases {
  source flow/settings/$level.tcl
  set block [open_block $path $level]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  puts "spare_map: $level from $path"

  set clusters {}
  set kinds {}
  set masters {}
  set logic_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^spare_(\d+)_(\d+)_(\w+)$} [$inst getName] -> row column kind]} {
      set type [$master getType]
      if {![$master isBlock] && $type ni {CORE_WELLTAP CORE_SPACER} && ![string match ENDCAP* $type]} {
        incr logic_cells
      }
      continue
    }
    dict lappend clusters [list $row $column] $inst
    dict incr kinds $kind
    dict set masters $kind [$master getName]
  }
  if {[dict size $clusters] == 0} {
    fail "$path holds no spare cell"
  }

  # Place and extent of each cluster
  set places {}
  foreach key [lsort -dictionary [dict keys $clusters]] {
    set insts [dict get $clusters $key]
    set boxes [lmap inst $insts {$inst getBBox}]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    lappend places [list "spare_[join $key _]" [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] \
      [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] [llength $insts]]
  }

  # Farthest point of the spare area from a cluster's centre, sampled every 0.5 um along each row
  set worst {0.0 0.0 0.0}
  foreach segment [spare_rows $block] {
    lassign $segment x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    set points [expr {max(1, int(ceil(double($x1 - $x0) / $dbu / 0.5)))}]
    for {set index 0} {$index <= $points} {incr index} {
      set x [expr {($x0 + double($x1 - $x0) * $index / $points) / $dbu}]
      set nearest ""
      foreach place $places {
        set distance [expr {hypot($x - [lindex $place 1], $y - [lindex $place 2])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest $x $y]
      }
    }
  }
  set rows [expr {1 + [tcl::mathfunc::max 0 {*}[lmap key [dict keys $clusters] {lindex $key 0}]]}]
  set columns [expr {1 + [tcl::mathfunc::max 0 {*}[lmap key [dict keys $clusters] {lindex $key 1}]]}]
  set spares 0
  dict for {kind count} $kinds {
    if {![string match tie_* $kind]} {
      incr spares $count
    }
  }
  puts [format "spare_map: %s: %d clusters on a grid of %d rows by %d columns, %d spare cells, farthest point %.1f um" \
    $level [llength $places] $rows $columns $spares [lindex $worst 0]]
  set ties {}
  foreach {kind - tie} $spare_mix {
    dict set ties $kind $tie
  }
  foreach {kind tie} {tie_high - tie_low -} {
    dict set ties $kind $tie
  }
  if {[lsort [dict keys $ties]] ne [lsort [dict keys $kinds]]} {
    fail "$path holds the kinds [lsort [dict keys $kinds]], the settings [lsort [dict keys $ties]]"
  }
  dict set levels $level [dict create path $path places $places kinds $kinds masters $masters rows $rows \
    columns $columns spares $spares logic $logic_cells worst $worst reach $spare_reach region $spare_region ties $ties]
}

# Write the map
set file [open $output w]
puts $file "Spare cells"
puts $file "==========="
puts $file ""
puts $file "Both levels carry clusters of spare cells for metal-only fixes, laid on a regular grid over the\
  standard-cell rows where the level's logic sits."
puts $file "Every cluster holds the same mix, and its cells are named \`\`spare_ROW_COLUMN_KIND\`\` after their place in\
  the grid."
puts $file "The inputs of each spare gate are tied through the cluster's own tie cells so that its output rests low, and\
  the outputs are left open."
puts $file "The spare gates, the tie cells and the tie nets are dont_touch, and every spare cell is fixed in place once\
  placement has legalized it, so no later stage sizes, removes or moves one."
puts $file "The spare flop is the level's own scan flop with D tied low, SE on \`\`scan_en\`\` and CLK on the core\
  clock \`\`clk\`\`."
puts $file "It is not dont_touch, because the clock tree builder stops on such a flop, so the tree balances it and the\
  scan stitch puts it on a core chain like any other flop."
puts $file "Before you connect a spare gate, clear dont_touch on the gate and on the tie net that you take it from."
puts $file ""
puts $file "This map is generated by \`\`scripts/spare_map.tcl\`\` from \`\`[dict get $levels hju_bank path]\`\`\
  and \`\`[dict get $levels hju_top path]\`\`, the databases that \`\`BANK_DATABASE\`\` and \`\`TOP_DATABASE\`\`\
  name."
puts $file "You write it again with \`\`openroad -exit -no_init scripts/spare_map.tcl\`\` from the repository's\
  root."
puts $file ""
puts $file ".. figure:: spares.png"
puts $file ""
puts $file "   Spare clusters, in red, along the top's spine around the middle channel (left) and in the south-west of the\
  bank's logic region (right), drawn by \`\`scripts/spare_picture.py\`\` from the DEF files written beside the\
  databases above."
puts $file ""
puts $file "Mix"
puts $file "---"
puts $file ""
set rows {}
set bank [dict get $levels hju_bank]
dict for {kind tie} [dict get $bank ties] {
  set inputs [dict get {high "tied high" low "tied low" - "none"} $tie]
  if {$kind eq "flop"} {
    set inputs "D tied low, SE on \`\`scan_en\`\`, CLK on \`\`clk\`\`, SI on its chain"
  }
  lappend rows [list "\`\`$kind\`\`" "\`\`[dict get $bank masters $kind]\`\`" $inputs]
}
puts $file "Each cluster holds one cell of each kind below."
puts $file "The cells named are the bank's, and the table of each level gives its own."
puts $file ""
table $file {Kind Cell Inputs} $rows

dict for {level data} $levels {
  set title $level
  puts $file $title
  puts $file [string repeat - [string length $title]]
  puts $file ""
  set area [expr {[dict get $data region] eq "spine" ? "the rows of the spine and of the channel mouths beside it" :\
    "every standard-cell row"}]
  puts $file [format "%s has %d spare cells in %d clusters, %.2f%% of its %d logic cells, on a grid of %d rows by\
    %d columns over %s." $level [dict get $data spares] [llength [dict get $data places]] \
    [expr {100.0 * [dict get $data spares] / [dict get $data logic]}] [dict get $data logic] [dict get $data rows] \
    [dict get $data columns] $area]
  lassign [dict get $data worst] distance x y
  puts $file [format "The farthest point of that area lies %.1f um from a cluster's centre, at (%.1f, %.1f) um, against\
    a reach of %.0f um." $distance $x $y [dict get $data reach]]
  puts $file ""
  set rows {}
  foreach kind [dict keys [dict get $data ties]] {
    lappend rows [list "\`\`$kind\`\`" "\`\`[dict get $data masters $kind]\`\`" [dict get $data kinds $kind]]
  }
  table $file {Kind Cell Count} $rows
  set rows {}
  foreach place [dict get $data places] {
    lassign $place name x y width height cells
    lappend rows [list "\`\`$name\`\`" [format %.1f $x] [format %.1f $y] [format "%.1f x %.1f" $width $height] $cells]
  }
  table $file {Cluster {Centre x (um)} {Centre y (um)} {Extent (um)} Cells} $rows
}
close $file
puts "spare_map: wrote $output"
