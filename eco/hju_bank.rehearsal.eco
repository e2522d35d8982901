# hju_bank rehearsal

# Move REVISION from 0x11 to 0x12
revision 0 low
revision 1 high

# Buffer the D input of the INJECT_CTRL bit 1 register with the small spare buffer of cluster 2_0
# The register is on ring_clk, so the buffer costs nothing against a 10 ns period and adds to its hold margin.
net eco_rehearsal_register_two
disconnect spare_2_0_buffer_x2 A
connect spare_2_0_buffer_x2 A _19407_
disconnect u_ring.register_two$_SDFFE_PN0P_ D
connect u_ring.register_two$_SDFFE_PN0P_ D eco_rehearsal_register_two
connect spare_2_0_buffer_x2 Y eco_rehearsal_register_two
