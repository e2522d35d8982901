# hju_top flow settings

# Synthesis
set synth_hardened {hju_bank}
set abc_delay 700
set abc_load 3.898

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
set mesh_pitch 25.0

# Placement
set place_density 0.60
set cell_padding 1
set min_route_layer M2
set min_clock_layer M4
set max_route_layer M7
