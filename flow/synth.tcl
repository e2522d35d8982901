# Synthesis

yosys -import
source flow/platform.tcl
source flow/settings/$::env(LEVEL).tcl

set level $::env(LEVEL)
set build build/$level
set threads $::env(THREADS)
file mkdir $build/lib $build/reports

# Unpack the slow corner for ABC
set map_libs {}
foreach lib [corner_libs SS LVT] {
  set plain $build/lib/[file rootname [file tail $lib]]
  if {[file extension $lib] eq ".gz"} {
    exec zcat $lib > $plain
    set lib $plain
  }
  lappend map_libs $lib
}
set seq_lib [lindex $map_libs end]

# Read cells and macros as black boxes
foreach lib $map_libs {
  read_liberty -lib -overwrite $lib
}
foreach lib $sram_libs {
  read_liberty -lib -overwrite $lib
}

# Elaborate flat, or with hierarchy for the count by module
# The wrappers that the kit implements stay black boxes.
set hierarchical [expr {[info exists ::env(HIERARCHY)] && $::env(HIERARCHY)}]
set blackboxes [list --blackboxed-module clock_gate]
if {$hierarchical} {
  lappend blackboxes --keep-hierarchy
}
foreach module $synth_hardened {
  lappend blackboxes --blackboxed-module $module
}
read_slang -j $threads --top $level {*}$blackboxes {*}$::env(RTL_FILES)

# Drop the parameters of hardened blocks, whose views have none
foreach module $synth_hardened {
  tee -q -o $build/lib/$module.cells.il dump t:$module
  set file [open $build/lib/$module.cells.il]
  set text [read $file]
  close $file
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# Map the clock gate wrapper to the kit's gate
techmap -map flow/clock_gate_map.v
hierarchy -check -top $level

# Map register arrays to words where the level asks for it
# Synthesis otherwise widens an array that is read whole, and its flops take the names of other words
# (credit_count[4][0] becomes credit_count[1][0]), so the comparison with the RTL pairs different bits.
if {$map_arrays_first} {
  yosys proc
  memory_collect
  memory_map
}

# Keep the register copies that the RTL makes on purpose
# They are mapped to single bits first, because wreduce joins the equal bits of one word even when it is kept.
if {[llength $kept_registers]} {
  set kept [lmap name $kept_registers {string cat w:$name}]
  lappend kept {*}[lrepeat [expr {[llength $kept] - 1}] %u] %ci1
  simplemap {*}$kept {t:$*dff*} %i
  setattr -set keep 1 {*}$kept {t:$_*DFF*} %i
}

# Optimize at word level
synth -top $level -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# Name flops after their outputs, then map them to a type with a scan twin
opt_clean -purge
yosys rename -wire {t:$*DFF*}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args

# Map logic for the core clock
set constraints $build/lib/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $buffer_cell 0]"
puts $file "set_load $abc_load"
close $file
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $abc_delay
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
splitnets
insbuf -buf {*}$buffer_cell
opt_clean -purge

# Count cells by module and stop
if {$hierarchical} {
  tee -q -o $build/reports/synth_hierarchy.json stat -json {*}$liberty_args
  exec python3 flow/count_cells.py $build/reports/synth_hierarchy.json $level > $build/reports/cells_by_module.txt
  exit 0
}

# Report the flat netlist and write it
flatten
opt_clean -purge
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
tee -o $build/reports/synth_check.txt check
write_verilog -noexpr -noattr -nohex -nodec $build/synth.v
