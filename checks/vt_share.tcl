# Threshold voltage shares

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "hju_bank"}]
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "build/$level/final.odb"}]
set slvt_limit 25.0

proc fail {message} {
  puts "VT_SHARE FAIL: $message"
  exit 1
}

# Read the database, or the netlist with the kit's views
if {![file exists $design]} {
  fail "$design does not exist"
}
set lef_dir /opt/orfs/flow/platforms/asap7/lef
puts "vt_share: $level from $design"
if {[string match *.odb $design]} {
  if {[catch {read_db $design} message]} {
    fail "cannot read $design: $message"
  }
} else {
  set lefs [concat [list $lef_dir/asap7_tech_1x_201209.lef] \
    [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] \
    [list $lef_dir/fakeram_256x128.lef $lef_dir/fakeregfile_64x64.lef]]
  if {[info exists ::env(EXTRA_LEFS)]} {
    set lefs [concat $lefs $::env(EXTRA_LEFS)]
  }
  foreach lef $lefs {
    if {![file exists $lef]} {
      fail "$lef does not exist"
    }
    read_lef $lef
  }
  if {[catch {read_verilog $design; link_design $level} message]} {
    fail "cannot link $level from $design: $message"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  fail "the design holds no block $level"
}

# Sort every instance by the class of its master, as report_cell_usage does
# Taps and end caps are CORE WELLTAP or ENDCAP, and fill and decap cells are both CORE SPACER in the kit's LEF.
set counts {}
set unknown {}
foreach class {logic tap fill} {
  foreach flavour {SL L R} {
    dict set counts $class $flavour 0
  }
}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  switch -glob -- [$master getType] {
    CORE_WELLTAP -
    ENDCAP* { set class tap }
    CORE_SPACER { set class fill }
    default { set class logic }
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  dict set counts $class $flavour [expr {[dict get $counts $class $flavour] + 1}]
}
if {[llength $unknown] > 0} {
  fail "[llength $unknown] cells of no known flavour, such as [lrange [lsort -unique $unknown] 0 4]"
}

# Report each class by flavour
proc share {part whole} {
  return [expr {$whole == 0 ? 0.0 : 100.0 * $part / $whole}]
}
set totals {SL 0 L 0 R 0}
puts [format "vt_share: %-8s %8s %8s %8s %8s" class SLVT LVT RVT cells]
foreach class {logic tap fill} {
  set row [dict get $counts $class]
  set cells [expr {[dict get $row SL] + [dict get $row L] + [dict get $row R]}]
  puts [format "vt_share: %-8s %8d %8d %8d %8d" $class [dict get $row SL] [dict get $row L] [dict get $row R] $cells]
  foreach flavour {SL L R} {
    dict incr totals $flavour [dict get $row $flavour]
  }
}
puts "vt_share: $macros macro instances are left out"

# Judge the logic cells, which leave out taps, fill and decap, the cells that the flow adds for the rows
set logic [dict get $counts logic]
set logic_cells [expr {[dict get $logic SL] + [dict get $logic L] + [dict get $logic R]}]
set all_cells [expr {[dict get $totals SL] + [dict get $totals L] + [dict get $totals R]}]
if {$logic_cells == 0} {
  fail "$design holds no standard cells"
}
foreach flavour {SL L R} label {SLVT LVT RVT} {
  puts [format "vt_share: %s %.1f%% of %d logic cells, %.1f%% of all %d cells" $label \
    [share [dict get $logic $flavour] $logic_cells] $logic_cells [share [dict get $totals $flavour] $all_cells] $all_cells]
}
set slvt [share [dict get $logic SL] $logic_cells]
if {$slvt > $slvt_limit} {
  fail [format "SLVT on %.1f%% of the logic cells of %s, limit %.0f%%" $slvt $level $slvt_limit]
}
puts [format "VT_SHARE PASS: SLVT on %.1f%% of the logic cells of %s, limit %.0f%%" $slvt $level $slvt_limit]
