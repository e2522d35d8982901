# hju_top power grid

# Rails on M1 and M2 and spine straps on M5 and M6 for the top's own cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# Find the middle and the pitch of the bank columns
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set west_bank [[$block findInst u_bank0] getBBox]
set next_bank [[$block findInst u_bank1] getBBox]
set bank_middle [expr {([$west_bank xMin] + [$west_bank xMax]) / 2.0 / $dbu}]
set bank_pitch [expr {([$next_bank xMin] - [$west_bank xMin]) / double($dbu)}]

# M7 straps over the whole die, with a pair on the middle of every bank
# Sign-off draws a bank's current at the middle of each of its M6 supply pins, so the M6 run from there to the
# nearest M7 via adds to the drop. A twelfth of the bank pitch puts the same straps over every bank.
set m7_width 0.544
set m7_pitch [expr {$bank_pitch / 12}]
set m7_offset [expr {fmod($bank_middle - $m7_width - $core_west, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch -offset $m7_offset

# M8 and M9 mesh at the deck's widest strap of 2.0 um
# The M9 straps carry each rail at the 50 um pitch of the bump sites.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch $mesh_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 10.0

# Connect the layers, with the cut pitches that the rule deck needs on V6 and V8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the banks' M6 supply pins to the M7 straps above them
# The grid's halo stays below the rows' halo of 1.0 um. At 1.0 the core grid left out the via stacks to the VDD rail
# along each bank edge of the spine, which was then fed only from the channels, 130 um apart.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells hju_bank -halo {0.8 0.8 0.8 0.8}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}
