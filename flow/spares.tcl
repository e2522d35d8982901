# Spare cells and revision pairs

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

# Find the revision pairs, each a tie-high and a tie-low cell of one bit
set pairs {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(.*u_revision\.g_bit\[\d+\])\.u_(high|low)$} $name -> bit side]} continue
  dict set pairs $bit $side $inst
}
if {[dict size $pairs] == 0} {
  error "spares: no revision pair found"
}

# Place the unused cell of each pair beside the used one and keep both from every optimization
# The unused cell drives a net without a load, so global placement leaves it anywhere in the core.
proc drives_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}
dict for {bit cells} $pairs {
  if {[dict size $cells] != 2} {
    error "spares: $bit has [dict size $cells] cells, not a tie-high and a tie-low"
  }
  set high [dict get $cells high]
  set low [dict get $cells low]
  if {[drives_load $high] == [drives_load $low]} {
    error "spares: $bit needs exactly one cell with a load"
  }
  if {[drives_load $high]} {
    set used $high
    set unused $low
  } else {
    set used $low
    set unused $high
  }
  lassign [$used getLocation] x y
  set was [$unused getLocation]
  $unused setOrient [$used getOrient]
  $unused setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
  $unused setPlacementStatus PLACED
  $used setDoNotTouch 1
  $unused setDoNotTouch 1
  puts "spares: $bit uses [$used getName] at ([microns $x], [microns $y]),\
    [$unused getName] moved beside it from ([microns [lindex $was 0]], [microns [lindex $was 1]])"
}
puts "spares: [dict size $pairs] revision pairs kept"

# Collect the standard-cell area, the rows less the macros with their halo and the hard blockages
# The rows are already cut around each macro's halo, so the subtraction only guards a row that runs under one. A
# macro without a halo of its own in the database takes the floorplan's setting.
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

# Outline the region of the clusters, the whole die or else the top's spine and channel mouths
# The spine is the band between the macro rows that holds the die's centre, and the mouths reach the setting's depth
# into the channels beside it. The channels' ends at the die's edges are left out, although some port buffers sit
# there, because a spare flop at the edge lies far from every register of the spine and stretched the top's whole
# clock tree by about 48 ps.
set die [$block getDieArea]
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
  puts "spares: spine from y [microns $spine_low] to [microns $spine_high] um,\
    mouths [format %.1f $spare_mouth_depth] um deep beside it"
}

# Cut each row to the region and around the keep-outs
proc cut_segments {segments keepout} {
  lassign $keepout kx0 ky0 kx1 ky1
  set kept {}
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    if {$y1 <= $ky0 || $y0 >= $ky1 || $x1 <= $kx0 || $x0 >= $kx1} {
      lappend kept $segment
      continue
    }
    if {$x0 < $kx0} {
      lappend kept [list $x0 $y0 $kx0 $y1]
    }
    if {$x1 > $kx1} {
      lappend kept [list $kx1 $y0 $x1 $y1]
    }
  }
  return $kept
}
set area {}
set row_orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_orients [$box yMin] [$row getOrient]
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
    set segments [list [list [lindex $span 0] [$box yMin] [lindex $span 1] [$box yMax]]]
    foreach keepout $keepouts {
      set segments [cut_segments $segments $keepout]
    }
    lappend area {*}$segments
  }
}
if {[llength $area] == 0} {
  error "spares: no standard-cell rows found"
}
set area_x0 [tcl::mathfunc::min {*}[lmap box $area {lindex $box 0}]]
set area_y0 [tcl::mathfunc::min {*}[lmap box $area {lindex $box 1}]]
set area_x1 [tcl::mathfunc::max {*}[lmap box $area {lindex $box 2}]]
set area_y1 [tcl::mathfunc::max {*}[lmap box $area {lindex $box 3}]]
set area_um2 0.0
foreach box $area {
  lassign $box x0 y0 x1 y1
  set area_um2 [expr {$area_um2 + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
}
puts "spares: standard-cell area [format %.0f $area_um2] um2 in [llength $area] row segments,\
  within ([microns $area_x0], [microns $area_y0]) to ([microns $area_x1], [microns $area_y1]) um"

# Resolve the mix: the level's own scan flop and the tie cells
set flop_masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    dict incr flop_masters $name
  }
}
if {[dict size $flop_masters] == 0} {
  error "spares: the level has no scan flop"
}
set scan_flop [lindex [lsort -integer -decreasing -stride 2 -index 1 $flop_masters] 0]
set mix {}
foreach {kind master_name tie} $spare_mix {
  if {$master_name eq "scan_flop"} {
    set master_name $scan_flop
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name for $kind"
  }
  lappend mix [list $kind $master $tie]
}
set high_master [$db findMaster [lindex $tie_high 0]]
set low_master [$db findMaster [lindex $tie_low 0]]
set cluster_width 0
foreach entry $mix {
  incr cluster_width [[lindex $entry 1] getWidth]
}
incr cluster_width [expr {[$high_master getWidth] + [$low_master getWidth]}]
puts "spares: mix of [llength $mix] cells and two tie cells a cluster, scan flop $scan_flop"

# Count the logic cells, which leave out taps, end caps and fill
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} continue
  incr logic_cells
}
set target [expr {max(1, round($spare_share * $logic_cells / [llength $mix]))}]
puts "spares: $logic_cells logic cells, [format %.1f [expr {100 * $spare_share}]]% asks for $target clusters"

# Site of a grid square's cluster: the point of the area nearest the square's centre, where a cluster fits
# A square whose rows cover less than a sixth of it gets no cluster, since its neighbours reach it.
proc square_site {x0 y0 x1 y1} {
  global area cluster_width
  set covered 0.0
  set best ""
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set centre_y [expr {($y0 + $y1) / 2.0}]
  foreach box $area {
    lassign $box bx0 by0 bx1 by1
    set cx0 [expr {max($bx0, $x0)}]
    set cy0 [expr {max($by0, $y0)}]
    set cx1 [expr {min($bx1, $x1)}]
    set cy1 [expr {min($by1, $y1)}]
    if {$cx1 <= $cx0 || $cy1 <= $cy0} continue
    set covered [expr {$covered + double($cx1 - $cx0) * ($cy1 - $cy0)}]
    if {$bx1 - $bx0 < $cluster_width} continue
    set low [expr {max($cx0, $bx0 + $cluster_width / 2.0)}]
    set high [expr {min($cx1, $bx1 - $cluster_width / 2.0)}]
    if {$high < $low} continue
    set x [expr {min(max($centre_x, $low), $high)}]
    set y [expr {($by0 + $by1) / 2.0}]
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $x $y $distance $by0]
    }
  }
  if {$covered < ($x1 - $x0) * ($y1 - $y0) / 6.0 || $best eq ""} {
    return ""
  }
  return $best
}

# Farthest point of the area from its nearest cluster, sampled along every row at a step
proc worst_distance {sites step} {
  global area
  set worst {0.0 0 0}
  foreach box $area {
    lassign $box x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2.0}]
    set points [expr {max(1, int(ceil(double($x1 - $x0) / $step)))}]
    for {set index 0} {$index <= $points} {incr index} {
      set x [expr {$x0 + double($x1 - $x0) * $index / $points}]
      set nearest ""
      foreach site $sites {
        set distance [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest $x $y]
      }
    }
  }
  return $worst
}

# Clusters of a grid of the given columns and rows over the area, as {row column x y distance row_y}
proc grid_clusters {columns rows} {
  global area_x0 area_y0 area_x1 area_y1
  set pitch_x [expr {double($area_x1 - $area_x0) / $columns}]
  set pitch_y [expr {double($area_y1 - $area_y0) / $rows}]
  set clusters {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set site [square_site [expr {$area_x0 + $column * $pitch_x}] [expr {$area_y0 + $row * $pitch_y}] \
        [expr {$area_x0 + ($column + 1) * $pitch_x}] [expr {$area_y0 + ($row + 1) * $pitch_y}]]
      if {$site ne ""} {
        lappend clusters [list $row $column {*}$site]
      }
    }
  }
  return $clusters
}

# Choose the grid whose cluster count comes nearest the target from above, with every point within reach
# Grids of every shape whose pitch keeps an aspect within 3:4 to 4:3, and whose squares over the bounding box would
# hold half to twice the target at the area's mean coverage, are ranked by how far their count exceeds the target,
# those short of it last and the squarer first among equals, and the first that reaches every point is taken.
set reach [expr {$spare_reach * $dbu}]
set width [expr {$area_x1 - $area_x0}]
set height [expr {$area_y1 - $area_y0}]
set squares [expr {$target * double($width) * $height / $dbu / $dbu / $area_um2}]
set candidates {}
for {set rows 1} {$rows <= 100} {incr rows} {
  for {set columns 1} {$columns <= 100} {incr columns} {
    set aspect [expr {double($width) / $columns / ($height / double($rows))}]
    if {$aspect < 0.75 || $aspect > 4.0 / 3} continue
    if {$rows * $columns < 0.5 * $squares || $rows * $columns > 2.0 * $squares} continue
    set clusters [grid_clusters $columns $rows]
    if {[llength $clusters] < 0.5 * $target || [llength $clusters] > 2.0 * $target} continue
    set excess [expr {[llength $clusters] - $target}]
    lappend candidates [list [expr {$excess < 0 ? 1000 - $excess : $excess}] [expr {abs(log($aspect))}] $columns $rows \
      $clusters]
  }
}
set chosen ""
foreach candidate [lsort -real -index 0 [lsort -real -index 1 $candidates]] {
  lassign $candidate - - columns rows clusters
  set worst [worst_distance [lmap cluster $clusters {lrange $cluster 2 3}] [expr {0.5 * $dbu}]]
  puts "spares: grid of $columns columns by $rows rows at [microns [expr {$width / $columns}]] x\
    [microns [expr {$height / $rows}]] um, [llength $clusters] clusters, farthest point [microns [lindex $worst 0]] um\
    from a cluster"
  if {[lindex $worst 0] <= $reach} {
    set chosen $candidate
    break
  }
}
if {$chosen eq ""} {
  error "spares: no grid near $target clusters brings every point within $spare_reach um of a cluster"
}
puts "spares: chose the grid of $columns columns by $rows rows, [llength $clusters] clusters"

# Build each cluster around its site, tie cells first, in lines about three rows high
# The cells are laid out from the row below the site upward over the logic placed there, and the detailed placement
# that follows legalizes them next to their site.
set clock_net [[$block findBTerm $spare_clock] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set counts {}
set protected {}
foreach cluster $clusters {
  lassign $cluster row column x y - row_y
  set prefix spare_${row}_${column}
  set line_width [expr {int(ceil(double($cluster_width) / 3 / $site_width)) * $site_width}]
  set left [expr {$area_x0 + round(($x - $line_width / 2.0 - $area_x0) / $site_width) * $site_width}]
  set first_y [expr {$row_y - $row_height >= $area_y0 ? $row_y - $row_height : $row_y}]

  # Make the tie cells and their nets
  set ties {}
  set cells {}
  foreach {tie master pin} [list high $high_master [lindex $tie_high 1] low $low_master [lindex $tie_low 1]] {
    set net [odb::dbNet_create $block ${prefix}_$tie]
    set inst [odb::dbInst_create $block $master ${prefix}_tie_$tie]
    [$inst findITerm $pin] connect $net
    dict set ties $tie $net
    lappend cells $inst
    lappend protected $inst
  }

  # Make the spare cells, inputs tied, the flop clocked and on the scan enable
  foreach entry $mix {
    lassign $entry kind master tie
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      set iterm [$inst findITerm [$mterm getName]]
      switch -- [$mterm getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable }
        SI {}
        default { $iterm connect [dict get $ties $tie] }
      }
    }
    if {$kind ne "flop"} {
      lappend protected $inst
    }
    dict incr counts $kind
    lappend cells $inst
  }
  lappend protected {*}[dict values $ties]

  # Lay the cells out in lines of the cluster's width
  set line 0
  set cursor 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$cursor > 0 && $cursor + $cell_width > $line_width} {
      incr line
      set cursor 0
    }
    set line_y [expr {$first_y + $line * $row_height}]
    $inst setOrient [expr {[dict exists $row_orients $line_y] ? [dict get $row_orients $line_y] : "R0"}]
    $inst setLocation [expr {$left + $cursor}] $line_y
    $inst setPlacementStatus PLACED
    incr cursor $cell_width
  }
  dict incr counts tie_high
  dict incr counts tie_low
  puts "spares: cluster $prefix at ([microns $x], [microns $y]) um, [llength $cells] cells"
}

# Tie the new cells to the supplies, then keep the spare gates, the tie cells and their nets from every optimization
# global_connect skips a cell that is already dont_touch.
global_connect
foreach object $protected {
  $object setDoNotTouch 1
}

# Report the counts by kind
set spare_cells 0
foreach {kind count} $counts {
  puts [format "spares: %-10s %4d" $kind $count]
  if {![string match tie_* $kind]} {
    incr spare_cells $count
  }
}
puts [format "spares: %d spare cells in %d clusters, %.2f%% of %d logic cells, and %d tie cells;\
  farthest point %s um from a cluster, reach %.0f um" $spare_cells [llength $clusters] \
  [expr {100.0 * $spare_cells / $logic_cells}] $logic_cells [expr {2 * [llength $clusters]}] \
  [microns [lindex $worst 0]] $spare_reach]
