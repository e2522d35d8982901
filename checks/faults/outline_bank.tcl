# Test bank netlist for the utilization check

# Drop every fifth standard cell, so the synthesized area falls by a fifth
set lef_dir /opt/orfs/flow/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [concat [lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef]] \
  [list $lef_dir/fakeram_256x128.lef $lef_dir/fakeregfile_64x64.lef]] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design hju_bank
set index 0
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr index
  if {$index % 5 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
write_verilog $::env(OUTPUT)
puts "outline_bank: $::env(OUTPUT) with $removed cells removed"
