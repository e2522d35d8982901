# hju_top flow settings

# Synthesis
set synth_hardened {hju_bank}
set abc_delay 700
set abc_load 3.898

# Placement
set place_density 0.60
set min_route_layer M2
set max_route_layer M7
