# Read the kit, the macros and the design

source flow/platform.tcl
source flow/settings/$::env(LEVEL).tcl
set level $::env(LEVEL)
set build build/$level
set_thread_count $::env(THREADS)
file mkdir $build/reports

# Read Liberty of one corner, the slow one unless named, LVT first
# The SRAMs have only a typical view, which serves every corner.
source $platform_dir/liberty_suppressions.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach flavour {LVT RVT SLVT} {
  foreach lib [corner_libs $corner $flavour] {
    read_liberty $lib
  }
}
foreach lib [concat $sram_libs $macro_libs] {
  read_liberty $lib
}

# Read the netlist, or the database of the stage before
if {[info exists start_db]} {
  read_db $build/$start_db
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $build/synth.v
  link_design $level
}
read_sdc constraints/$level.func.sdc

# Keep fractional drives, scan flops and clock gates out of repair
set_dont_use $dont_use_cells

# Estimate wires on the middle layers
source $platform_dir/setRC.tcl
