# hju_bank floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum the synthesized cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the starting utilization at a fixed width
# The width holds the row of four bucket SRAMs with their two pin channels and leaves room for the request logic
# to the west and the match store to the east.
set row_height 0.270
set site_width 0.054
set core_height [expr {($cell_area + $macro_area) / $core_utilization / $core_width}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"

set file [open $build/reports/floorplan.txt w]
puts $file "cell_area_um2 [format %.1f $cell_area]"
puts $file "macro_area_um2 [format %.1f $macro_area]"
puts $file "core_area_um2 [format %.1f [expr {$core_width * $core_height}]]"
puts $file "starting_utilization [format %.4f [expr {($cell_area + $macro_area) / $core_width / $core_height}]]"
close $file

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros by master
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
set buckets [instances_of fakeram_256x128]
set match_stores [instances_of fakeregfile_64x64]
if {[llength $buckets] != 4 || [llength $match_stores] != 1} {
  error "floorplan: expected four fakeram_256x128 and one fakeregfile_64x64"
}

# Place the bucket SRAMs along the north edge as two mirrored pairs
# Each pair faces its pin edges across a channel (MY on the west, R0 on the east), and the pairs stand back to
# back in the middle. The read data pins then sit at the south end of each channel, next to the logic.
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set sram_width [expr {double([[[lindex $buckets 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $buckets 0] getMaster] getHeight]) / $dbu}]
set row_span [expr {4 * $sram_width + 2 * $pin_channel_width}]
set x [expr {$core_left + round(($core_width - $row_span) / 2 / $site_width) * $site_width}]
set sram_y [expr {$core_bottom + floor(($core_height - $sram_height) / $row_height) * $row_height}]
set channels {}
foreach inst $buckets orientation {MY R0 MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation
  if {$orientation eq "MY"} {
    lappend channels [expr {$x + $sram_width}]
    set x [expr {$x + $sram_width + $pin_channel_width}]
  } else {
    set x [expr {$x + $sram_width}]
  }
}

# Place the match store at the east edge, pins facing the result logic
set match_store [lindex $match_stores 0]
set match_width [expr {double([[$match_store getMaster] getWidth]) / $dbu}]
set match_height [expr {double([[$match_store getMaster] getHeight]) / $dbu}]
set match_y [expr {$core_bottom + round((($sram_y - $core_bottom) / 2 - $match_height / 2) / $row_height) * $row_height}]
place_macro -macro_name [$match_store getName] -location [list [expr {$core_right - $match_width}] $match_y] -orientation R0

# Keep half of each pin channel free for the macro pin wiring
# The address and data registers still find room there, which keeps the SRAM read path short.
foreach channel_left $channels {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($channel_left * $dbu)}] [expr {round($sram_y * $dbu)}] \
    [expr {round(($channel_left + $pin_channel_width) * $dbu)}] [expr {round($core_top * $dbu)}]]
  $blockage setMaxDensity $channel_density
}

# Place the signal pins in the order of the pin file, on the south edge
source flow/pins.tcl
check_all_pins_placed [place_pin_file flow/hju_bank.pins south [list $pin_layer]]
