# ASAP7 kit files

set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Technology and cell views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lefs [list $lef_dir/fakeram_256x128.lef $lef_dir/fakeregfile_64x64.lef]
set sram_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib]

# Liberty of one corner and threshold flavour, compressed as the kit ships it
proc corner_libs {corner flavour} {
  global lib_dir
  set files {}
  foreach group {AO OA SIMPLE} {
    lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
  }
  lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  return $files
}

# Cells kept out of mapping and repair
# The fractional drive strengths crowd the pins, scan flops and clock gates are placed by the flow itself, and
# DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}

# Supply and cell names
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set clock_gate_cell ICGx2_ASAP7_75t_L
set site asap7sc7p5t
