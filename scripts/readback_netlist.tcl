# Hand-off netlist, parasitics and constraints read back at one corner

set handoff [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc require {path} {
  if {![file exists $path]} {
    puts "READBACK FAIL: $path does not exist"
    exit 1
  }
  return $path
}

# Read the kit's cells, the SRAMs and the bank's view of the corner
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty [require $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz]
  }
  read_liberty [require $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz]
  read_liberty [require $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
}
read_liberty [require $lib_dir/fakeram_256x128.lib]
read_liberty [require $lib_dir/fakeregfile_64x64.lib]
if {$level eq "hju_top"} {
  read_liberty [require $handoff/hju_bank_$role.lib]
}

# Read the netlist, its parasitics and the mode's constraints as the manifest gives them
set netlist [require $handoff/$level.v]
set parasitics [require $handoff/$level.spef]
set constraints [require $handoff/$level.$mode.sdc]
if {[catch {
  read_verilog $netlist
  link_design $level
  read_spef $parasitics
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  read_sdc $constraints
} message]} {
  puts "READBACK FAIL: $level at $corner, mode $mode: $message"
  exit 1
}
puts "readback: $level.v with $level.spef and $level.$mode.sdc at $corner: [llength [get_cells *]] cells,\
  [llength [get_ports *]] ports"

# Report the worst slack of each check, which must exist
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20 || abs($hold) > 1e20} {
  puts "READBACK FAIL: no constrained path in $level.v at $corner, mode $mode"
  exit 1
}
puts [format "READBACK PASS: %s at %s, mode %s, worst setup %.1f ps, worst hold %.1f ps" $level $corner $mode \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
