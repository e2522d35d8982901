# Outline, channel and utilization check

set top_database [expr {[info exists ::env(TOP_DATABASE)] ? $::env(TOP_DATABASE) : "build/hju_top/2_1_floorplan.odb"}]
set bank_database [expr {[info exists ::env(BANK_DATABASE)] ? $::env(BANK_DATABASE) : "build/hju_bank/2_1_floorplan.odb"}]
set bank_netlist [expr {[info exists ::env(BANK_NETLIST)] ? $::env(BANK_NETLIST) : "build/hju_bank/synth.v"}]

# The top is about 1.4:1. A ratio stated to one decimal place is met by any outline that rounds to it,
# so the die must lie from 1.35 to 1.45, wider east-west.
set ratio_low 1.35
set ratio_high 1.45
set channel_limit 12.0
set utilization_target 53.0
set utilization_tolerance 1.0
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "outline: $name: ok ($detail)"
  } else {
    puts "outline: $name: FAIL ($detail)"
    incr failures
  }
}

proc microns {value dbu} {
  return [expr {double($value) / $dbu}]
}

# Open a database of its own, or fail on a missing file
proc open_block {path level} {
  if {![file exists $path]} {
    result "$level database" 0 "$path does not exist"
    return NULL
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    result "$level database" 0 "cannot read $path: $message"
    return NULL
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [[$chip getBlock] getName] ne $level} {
    result "$level database" 0 "$path holds no block $level"
    return NULL
  }
  puts "outline: $level database $path"
  return [$chip getBlock]
}

# Top outline
set top [open_block $top_database hju_top]
if {$top ne "NULL"} {
  set dbu [[$top getTech] getDbUnitsPerMicron]
  set die [$top getDieArea]
  set width [microns [$die dx] $dbu]
  set height [microns [$die dy] $dbu]
  set ratio [expr {$height > 0 ? $width / $height : 0.0}]
  result "top aspect ratio" [expr {$ratio >= $ratio_low && $ratio <= $ratio_high}] \
    [format "die %.3f x %.3f um, %.3f:1, allowed %.2f to %.2f" $width $height $ratio $ratio_low $ratio_high]

  # Bank instances by row, each row from west to east
  set banks {}
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq "hju_bank"} {
      lappend banks $inst
    }
  }
  result "bank instances" [expr {[llength $banks] == 8}] "[llength $banks] instances of hju_bank"
  # Take banks whose centres lie within half a bank height as one row
  set by_height {}
  foreach inst $banks {
    set box [$inst getBBox]
    lappend by_height [list [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set rows {}
  set row_y ""
  foreach pair [lsort -integer -index 0 $by_height] {
    lassign $pair y inst
    if {$row_y eq "" || $y - $row_y > [[$inst getBBox] getDY] / 2} {
      set row_y $y
    }
    dict lappend rows $row_y [list [[$inst getBBox] xMin] $inst]
  }
  set channels 0
  set widest 0.0
  foreach y [dict keys $rows] {
    set row [lmap pair [lsort -integer -index 0 [dict get $rows $y]] {lindex $pair 1}]
    puts "outline: row at y [format %.3f [microns $y $dbu]] um: [lmap inst $row {$inst getName}]"
    for {set i 1} {$i < [llength $row]} {incr i} {
      set west [lindex $row [expr {$i - 1}]]
      set east [lindex $row $i]
      set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}] $dbu]
      incr channels
      set widest [expr {max($widest, $gap)}]
      result "channel [$west getName] to [$east getName]" [expr {$gap >= 0.0 && $gap <= $channel_limit}] \
        [format "%.3f um, limit %.0f um" $gap $channel_limit]
    }
  }
  result "bank rows" [expr {[dict size $rows] == 2 && $channels == 6}] \
    "[dict size $rows] rows, $channels channels, widest [format %.3f $widest] um"
}

# Bank core area from its floorplan
set bank [open_block $bank_database hju_bank]
set core_area 0.0
if {$bank ne "NULL"} {
  set dbu [[$bank getTech] getDbUnitsPerMicron]
  set core [$bank getCoreArea]
  set core_area [expr {[microns [$core dx] $dbu] * [microns [$core dy] $dbu]}]
  puts [format "outline: bank core %.3f x %.3f um, %.1f um2" [microns [$core dx] $dbu] [microns [$core dy] $dbu] $core_area]
}

# Synthesized cell and macro areas from the netlist and the kit's LEF
if {![file exists $bank_netlist]} {
  result "bank netlist" 0 "$bank_netlist does not exist"
} elseif {$core_area > 0.0} {
  set lef_dir /opt/orfs/flow/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach lef [concat [lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef]] \
    [list $lef_dir/fakeram_256x128.lef $lef_dir/fakeregfile_64x64.lef]] {
    read_lef $lef
  }
  if {[catch {read_verilog $bank_netlist; link_design hju_bank} message]} {
    result "bank netlist" 0 "cannot link hju_bank from $bank_netlist: $message"
  } else {
    set dbu [[ord::get_db] getDbuPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      set area [expr {[microns [$master getWidth] $dbu] * [microns [$master getHeight] $dbu]}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
      }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    puts [format "outline: bank netlist %s, %d cells of %.1f um2, macros %.1f um2" $bank_netlist $cells $cell_area $macro_area]
    result "bank starting utilization" [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
      [format "%.2f%%, target %.0f%% +-%.0f point" $utilization $utilization_target $utilization_tolerance]
  }
}

# Verdict
if {$failures > 0} {
  puts "OUTLINE FAIL: $failures failed"
  exit 1
}
puts "OUTLINE PASS"
