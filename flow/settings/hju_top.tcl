# hju_top flow settings

# Synthesis
set synth_hardened {hju_bank}
set abc_delay 700
set abc_load 3.898
set map_arrays_first 1
# Each lane keeps its folded seed beside its hash and every bank its own reset register, so synthesis must not
# merge them. The applied seed is kept too, because its upper half equals that of every folded seed.
set kept_registers {*.u_hash.seed_folded u_seed.applied_seed u_reset.*_register}

# Floorplan
set macro_lefs {build/hju_bank/views/hju_bank.lef}
set macro_libs {build/hju_bank/views/hju_bank_slow.lib}
set core_margin 1.08
set bank_margin 6.0
set channel_width 12.0
set spine_height 70.0
set macro_halo 1.0
set lane_pin_layers {M4 M6}
set south_pin_layers {M5}
set tap_distance 25

# Power grid
set strap_pitch 10.8
set mesh_pitch 10.0

# Placement
set place_density 0.60
set cell_padding 1
set min_route_layer M2
set min_clock_layer M4
set image_size {720 520}
set max_route_layer M7

# Spares
set spare_share 0.015
set spare_clock clk
# Clusters cover the spine with the channel mouths beside it, each mouth to this depth in
# um, where the top's cells sit, with every point within the reach in um of one
set spare_region spine
set spare_mouth_depth 20.0
set spare_reach 40.0
# Each cluster's mix: kind, cell and the tie of its inputs, which rest every output low
set spare_mix {
  inverter_x1 INVx1_ASAP7_75t_L high
  inverter_x4 INVx4_ASAP7_75t_L high
  buffer_x2 BUFx2_ASAP7_75t_L low
  buffer_x4 BUFx4_ASAP7_75t_L low
  nand2 NAND2x1_ASAP7_75t_L high
  nor2 NOR2x1_ASAP7_75t_L high
  aoi21 AOI21x1_ASAP7_75t_L high
  oai21 OAI21x1_ASAP7_75t_L high
  xor2 XOR2x2_ASAP7_75t_L low
  hold_1 HB1xp67_ASAP7_75t_L low
  hold_2 HB2xp67_ASAP7_75t_L low
  hold_4 HB4xp67_ASAP7_75t_L low
  flop scan_flop low
}

# Scan chains: name, clock, source, end
# Core chain k leaves chain k mod 2 of bank k/2 on the bank's scan output, runs through a share of the top's core
# flops and ends on scan_out[k]. The ring chain leaves the last bank and runs through the top's ring flops.
set scan_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_chains [list core$chain clk pin:u_bank[expr {$chain / 2}]/scan_out\[[expr {$chain % 2}]\] port:scan_out\[$chain\]]
}
lappend scan_chains {ring ring_clk pin:u_bank7/ring_scan_out port:ring_scan_out}
# End every chain on the flop nearest its port, because the ports lie far from most slices
set scan_end_near_port 1
# Leave the request registers out of the chain ends, since the clock tree clocks them 10 ps after the other
# registers and a chain's last flop is a register on a port path
set scan_end_exclude {req_data* req_valid*}
