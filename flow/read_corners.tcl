# Read the kit at two corners and a checkpoint

source flow/platform.tcl
source flow/settings/$::env(LEVEL).tcl
source flow/settings/backend_$::env(LEVEL).tcl
set level $::env(LEVEL)
set build build/$level
set_thread_count $::env(THREADS)
file mkdir $build/reports

# Read Liberty at the slow and the fast corner, LVT first, or at the one corner that a view names
# The SRAMs have only a typical view, which every corner takes under the wider derate of the SDC.
source $platform_dir/liberty_suppressions.tcl
set kit_corners {slow SS typical TT fast FF}
set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
  foreach flavour {LVT RVT SLVT} {
    foreach lib [corner_libs [dict get $kit_corners $corner] $flavour] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $sram_libs {
    read_liberty -corner $corner $lib
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $lib]
  }
}

# Read the checkpoint, a step's extracted wires and the functional constraints
# The port delays are taken at the register nearest the mean clock arrival, which the constraints pick as they are
# read. Sign-off picks it on the extracted wires, so a step that has them reads them first.
read_db $build/$start_db
if {[info exists parasitics_first]} {
  foreach corner $corners {
    read_spef -corner $corner $parasitics_first
  }
}
read_sdc constraints/$level.func.sdc
set_dont_use $dont_use_cells

# Estimate wires on the middle layers, clock wires on M5
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
