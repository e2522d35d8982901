# Test database for the threshold voltage check

# Swap every third logic cell to its SLVT twin, so SLVT exceeds its share
read_db $::env(DATABASE)
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr index
  if {$index % 3 != 0} continue
  set name [regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL}]
  set twin [$db findMaster $name]
  if {$twin ne "NULL" && $name ne [$master getName]} {
    $inst swapMaster $twin
    incr swapped
  }
}
write_db $::env(OUTPUT)
puts "vt_share_fault: $::env(OUTPUT) with $swapped cells swapped to SLVT"
