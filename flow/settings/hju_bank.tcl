# hju_bank flow settings

# Synthesis
set synth_hardened {}
set abc_delay 700
set abc_load 3.898

# Floorplan
set core_utilization 0.53
set aspect_ratio 1.22
set macro_halo 2.0
set pin_channel_width 10.0

# Power grid
set strap_pitch 12.0

# Placement
set place_density 0.65
set min_route_layer M2
set max_route_layer M6
