# hju_top rehearsal

# The nets are named as in the final top built from commit b898c2b, and differ in later tops.

# Move REVISION from 0x11 to 0x12
revision 0 low
revision 1 high

# Buffer the D input of SEED bit 2 with the small spare buffer of cluster 1_1, about 8 um away
# The register is on ring_clk, so the buffer costs nothing against a 10 ns period and adds to its hold margin.
net eco_rehearsal_seed_2
disconnect spare_1_1_buffer_x2 A
connect spare_1_1_buffer_x2 A _16910_
disconnect u_ring.seed\[2\]$_SDFFE_PN0P_ D
connect u_ring.seed\[2\]$_SDFFE_PN0P_ D eco_rehearsal_seed_2
connect spare_1_1_buffer_x2 Y eco_rehearsal_seed_2
