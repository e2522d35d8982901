# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the flops first, since the loop below replaces them
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
  }
}

# Replace each flop by a scan flop of the same drive and flavour, shift enable on scan_en
# SDFH has the pins of DFFHQN plus SE and SI, so the instance keeps its name and its nets. SI stays open until
# the chains are stitched after placement.
set replaced 0
foreach pair $flops {
  lassign $pair inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan: no master $scan_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

# Check that no flop without a scan twin is left
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    puts "scan: [$inst getName] ($master_name) is not a scan flop"
    incr plain
  }
}
if {$plain} {
  error "scan: $plain flops are not scan flops"
}
puts "scan: replaced $replaced flops by scan flops"
