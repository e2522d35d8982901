# hju_bank flow settings

# Synthesis
set synth_hardened {}
set abc_delay 700
set abc_load 3.898
set map_arrays_first 0
set kept_registers {}

# Floorplan
set macro_lefs {}
set macro_libs {}
set core_utilization 0.53
set core_width 116.64
set core_margin 1.08
set pin_channel_width 10.0
set channel_density 50
set macro_halo 1.0
set pin_layer M5
set tap_distance 25

# Power grid
set strap_pitch 5.4

# Placement
set place_density 0.65
set cell_padding 1
set min_route_layer M2
set min_clock_layer M4
set image_size {600 720}
set max_route_layer M6

# Spares
set spare_share 0.015
set spare_clock clk
# Clusters cover every row, each point within this distance in um of one
set spare_region all
set spare_reach 20.0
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
set scan_chains {
  {core0 clk port:scan_in[0] port:scan_out[0]}
  {core1 clk port:scan_in[1] port:scan_out[1]}
  {ring ring_clk port:ring_scan_in port:ring_scan_out}
}
