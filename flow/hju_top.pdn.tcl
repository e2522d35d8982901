# hju_top power grid

# Rails on M1 and M2 and spine straps on M5 and M6 for the top's own cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# M7 straps over the whole die, then the M8 and M9 mesh
# The M9 straps carry each rail at the 50 um pitch of the bump sites.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch [expr {$strap_pitch * 2}] -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 10.0

# Connect the layers, with the cut pitches that the rule deck needs on V6 and V8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the banks' M6 supply pins to the M7 straps above them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells hju_bank -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}
