# Test top database for the outline check

# Die, bank size, channel and spine come from the environment, in um
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set channel $::env(CHANNEL)
set bank_width 120.0
set bank_height 146.0
set spine 70.0

# Create a bank master and the top block on the kit's technology
read_lef /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set library [odb::dbLib_create $db banks $tech]
set master [odb::dbMaster_create $library hju_bank]
$master setWidth [expr {round($bank_width * $dbu)}]
$master setHeight [expr {round($bank_height * $dbu)}]
$master setType BLOCK
$master setFrozen
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip hju_top]
$block setDieArea [odb::new_Rect 0 0 [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]

# Place banks 0 to 3 north and 4 to 7 south of the spine, west to east
set row_width [expr {4 * $bank_width + 3 * $channel}]
set x0 [expr {($die_width - $row_width) / 2}]
set south_y [expr {($die_height - $spine) / 2 - $bank_height}]
set north_y [expr {($die_height + $spine) / 2}]
for {set index 0} {$index < 8} {incr index} {
  set inst [odb::dbInst_create $block $master u_bank$index]
  set x [expr {$x0 + ($index % 4) * ($bank_width + $channel)}]
  set y [expr {$index < 4 ? $north_y : $south_y}]
  $inst setOrient [expr {$index < 4 ? "R0" : "MX"}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
write_db $::env(OUTPUT)
puts "outline_top: $::env(OUTPUT) with a $die_width x $die_height um die and $channel um channels"
