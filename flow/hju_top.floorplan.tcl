# hju_top floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054

# Find the banks and their abstract's size
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hju_bank"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap pair [lsort -dictionary -index 0 $banks] {lindex $pair 1}]
if {[llength $banks] != 8} {
  error "floorplan: expected eight hju_bank instances, found [llength $banks]"
}
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]

# Size the die from two rows of four banks around the spine
# The spine height follows from the east-west bus wires that cross it, the channels are the widest allowed.
proc on_grid {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
set pitch_x [expr {floor(($bank_width + $channel_width) / $site_width + 1e-9) * $site_width}]
set die_width [on_grid [expr {2 * $bank_margin + 3 * $pitch_x + $bank_width}] $site_width]
set south_y [on_grid $bank_margin $row_height]
set north_y [on_grid [expr {$south_y + $bank_height + $spine_height}] $row_height]
set die_height [on_grid [expr {$north_y + $bank_height + $bank_margin}] $row_height]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.2f [expr {$die_width / $die_height}]]"
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place banks 0 to 3 west to east in the north row (R0) and banks 4 to 7 in the south row (MX)
# Both orientations put the bank's signal pins on the spine side.
set west_x [on_grid $bank_margin $site_width]
foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set x [expr {$west_x + $column * $pitch_x}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
}
set middle_channel [expr {$west_x + 2 * $pitch_x - $channel_width / 2}]

set file [open $build/reports/floorplan.txt w]
puts $file "die_width_um [format %.3f $die_width]"
puts $file "die_height_um [format %.3f $die_height]"
puts $file "spine_bottom_um [format %.3f [expr {$south_y + $bank_height}]]"
puts $file "spine_top_um [format %.3f $north_y]"
puts $file "middle_channel_um [format %.3f $middle_channel]"
close $file

# Place the lane pins on the spine ends and the clock, reset, ring and scan pins at the middle channel's mouth
source flow/pins.tcl
set placed [place_pin_file flow/hju_top.west.pins west $lane_pin_layers]
lappend placed {*}[place_pin_file flow/hju_top.east.pins east $lane_pin_layers]
lappend placed {*}[place_pin_file flow/hju_top.south.pins south $south_pin_layers]
check_all_pins_placed $placed

# Give each load of the synthesis tie cells a tie cell of its own
# Synthesis makes one tie-low cell for the whole top, whose net reaches the constant D inputs of the arbiter's and
# the return crossbar's diagonal registers on both sides of the spine. Once routed, that net read up to 385 ps of
# slew at the arbiter's registers against 320 ps. Global placement puts each new cell beside its only load. The
# revision pairs keep their own cells.
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
set tie_count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] ni $tie_masters || [regexp {u_revision\.g_bit\[\d+\]\.u_(high|low)$} $name]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
    }
  }
  set loads [lsort -index 0 $loads]
  foreach load [lrange $loads 1 end] {
    incr tie_count
    set tie [odb::dbInst_create $block [$inst getMaster] tie_split_$tie_count]
    set tie_net [odb::dbNet_create $block tie_split_net_$tie_count]
    set iterm [lindex $load 1]
    $iterm disconnect
    $iterm connect $tie_net
    [$tie getFirstOutput] connect $tie_net
  }
  puts "floorplan: $name drives [llength $loads] loads, each now with a tie cell of its own"
}
puts "floorplan: $tie_count tie cells added"
