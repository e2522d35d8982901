# Test bank netlist and SPEF for the flat checks

# Write the placed bank with parasitics estimated from placement, under the names of a sign-off run
read_liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram_256x128.lib
read_liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
foreach flavour {LVT RVT SLVT} {
  foreach lib [glob /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_db $::env(DATABASE)
source /opt/orfs/flow/platforms/asap7/setRC.tcl
set out $::env(OUTPUT)
file mkdir $out/layout $out/parasitics
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
write_verilog $out/layout/final.v
puts "flat_bank: $out from $::env(DATABASE), SS and FF both from the SS estimate"
