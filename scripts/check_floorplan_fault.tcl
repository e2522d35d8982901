# Faulty floorplan for the floorplan check

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Turn the first bucket SRAM so its pins face away from the channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "fault: [$inst getName] turned to R0"
    break
  }
}

# Open the SI pin of one scan flop, which cuts its chain
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    puts "fault: [$inst getName] SI opened"
    break
  }
}

# Move a bank's scan input onto a flop's output, as a stitch that puts the top's flops in front of the bank would
set bank_input [$block findITerm {u_bank3/scan_in[1]}]
if {$bank_input ne "NULL"} {
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      $bank_input disconnect
      $bank_input connect [[$inst findITerm QN] getNet]
      puts "fault: u_bank3/scan_in\[1\] moved onto the output of [$inst getName]"
      break
    }
  }
}

write_db $::env(FAULT_DATABASE)
