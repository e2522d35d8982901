# Flat design of both levels

# Sourced by the flat checks, which set check_name and estimate_clocks first. With ESTIMATE set to a placed or treed
# hju_bank database, the bank is read alone in openroad with parasitics estimated from placement, and every figure
# is an estimate. Its clocks are then ideal or propagated, as estimate_clocks or ESTIMATE_CLOCKS says.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set top_out [expr {[info exists ::env(TOP_OUT)] ? $::env(TOP_OUT) : "build/signoff/hju_top"}]
set bank_out [expr {[info exists ::env(BANK_OUT)] ? $::env(BANK_OUT) : "build/signoff/hju_bank"}]
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : ""}]
if {[info exists ::env(ESTIMATE_CLOCKS)]} {
  set estimate_clocks $::env(ESTIMATE_CLOCKS)
}
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM

proc fail {message} {
  global check_name
  puts "[string toupper $check_name] FAIL: $message"
  exit 1
}

proc require {path} {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}

# Read Liberty of one corner, every flavour and both SRAMs
if {$corner ni {SS FF}} {
  fail "CORNER must be SS or FF, not $corner"
}
if {$mode ni {func shift}} {
  fail "MODE must be func or shift, not $mode"
}
if {$estimate_clocks ni {ideal propagated}} {
  fail "ESTIMATE_CLOCKS must be ideal or propagated, not $estimate_clocks"
}
set libs {}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib
foreach lib $libs {
  require $lib
}

# Copy the sequential Liberty with the falling CLK to GCLK arc of every clock gate unconditional
# In the kit's Liberty that arc holds only when (ENA) + (!ENA * SE), and with scan_en held at 1 sta then carries no
# rising clock through a clock gate, so every register behind one goes untimed in the shift mode. Sign-off reads
# its own copies with the same condition left out.
set liberty_dir build/checks/liberty
file mkdir $liberty_dir
set gate_arc {(timing_type : combinational_fall;)\s*\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
foreach index [lsearch -all $libs */asap7sc7p5t_SEQ_*] {
  set source [lindex $libs $index]
  set file [open $source]
  set text [read $file]
  close $file
  set count [regsub -all $gate_arc $text {\1} text]
  if {$count == 0} {
    fail "no conditional clock-gate arc found in $source"
  }
  set copy [file join $liberty_dir [file tail $source]]
  set file [open $copy.[pid] w]
  puts -nonewline $file $text
  close $file
  file rename -force $copy.[pid] $copy
  lset libs $index $copy
}
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}
foreach lib $libs {
  read_liberty $lib
}

# Read the placed bank alone, or the final netlists of both levels with their SPEF
proc read_spef_file {path args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $path
  sta::set_path_divider /
}

set banks {}
if {$estimate ne ""} {
  if {[info commands ord::get_db] eq ""} {
    fail "ESTIMATE needs openroad"
  }
  require $estimate
  set sdc constraints/hju_bank.$mode.sdc
  require $sdc
  read_db $estimate
  set level hju_bank
  puts "$check_name: ESTIMATE from $estimate alone, parasitics estimated from placement, corner $corner, mode $mode, clocks $estimate_clocks"
  source /opt/orfs/flow/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  if {$estimate_clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
} else {
  set top_netlist $top_out/layout/final.v
  set bank_netlist $bank_out/layout/final.v
  set top_spef $top_out/parasitics/$corner.spef
  set bank_spef $bank_out/parasitics/$corner.spef
  set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/hju_top.$mode.sdc"}]
  foreach path [list $top_netlist $bank_netlist $top_spef $bank_spef $sdc] {
    require $path
  }
  read_verilog $bank_netlist
  read_verilog $top_netlist
  link_design hju_top
  set level hju_top
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "hju_bank"} {
      lappend banks [get_full_name $cell]
    }
  }
  set banks [lsort -dictionary $banks]
  if {[llength $banks] != 8} {
    fail "the top netlist holds [llength $banks] instances of hju_bank, not 8"
  }
  read_spef_file $top_spef
  foreach bank $banks {
    read_spef_file $bank_spef -path $bank
  }
  puts "$check_name: flat hju_top from $top_netlist and $bank_netlist, SPEF of corner $corner on the top and [llength $banks] banks, mode $mode"

  # Read the top's constraints with the tree built, and derate the SRAMs as the bank's constraints do
  set ::clock_tree_built 1
  read_sdc $sdc
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

  # Require parasitics on every driver that has a load
  # A net that crosses a bank port is split over the two SPEF files, so a partly annotated driver is only counted.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation gave no driver counts"
  }
  set loaded {}
  set unloaded 0
  set section 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[string match "Found *" $name]} {
      set section [regexp {unannotated drivers} $name]
      if {[string match "*partially*" $name]} {
        set section 0
      }
      continue
    }
    if {!$section || $name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      fail "unannotated driver $name is not a pin or port"
    }
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads == 0} {
      incr unloaded
    } else {
      lappend loaded $name
    }
  }
  puts "$check_name: $unannotated unannotated drivers ($unloaded without a load) and $partial partly annotated drivers"
  if {[llength $loaded] > 0} {
    fail "[llength $loaded] drivers with loads have no parasitics, such as [lrange $loaded 0 4]"
  }
}
if {$estimate eq "" || $estimate_clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
