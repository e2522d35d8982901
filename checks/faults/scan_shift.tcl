# Test netlist for the scan shift check

# Tie the scan input of one flop in the middle of the design low, which cuts its chain
read_db $::env(DATABASE)
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set inst [lindex $flops [expr {[llength $flops] / 2}]]
[$inst findITerm SI] disconnect
write_verilog $::env(OUTPUT)
puts "scan_shift_fault: $::env(OUTPUT) with the SI pin of [$inst getName] open"
