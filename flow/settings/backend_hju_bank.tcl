# hju_bank back-end settings

# Clock tree
set clock_wire_layer M5
set clock_route_layers M4-M6
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set sink_cluster_size 20
set sink_cluster_diameter 50
# SRAM clock pins: their lead on the mean register arrival, the estimated delay from a tap of the register tree
# to the pins, and the miss that moves an SRAM to another tap, all late arrivals at the slow corner
# The SRAMs are aimed at the registers' mean on the placement estimate, because routing brought them 25 to 50 ps
# ahead of it (run bank-route-gate: mean 271.0 ps, SRAMs from 218 ps at SS).
set sram_clock_lead 0
set sram_path_delay 110
set sram_clock_tolerance 10
# Taps tried, each measured, for an SRAM that misses the target by more than the tolerance
set sram_tap_trials 8
# Hold uncertainty at the SRAM clock pins during hold repair: the constraints' 10 ps and 20 ps more
set sram_hold_uncertainty 30
set hold_margin 12
set setup_margin 0
set hold_buffer_percent 40
set hold_buffers {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}
# Balancing of clock gates and leaf nets, as at the top
set trunk_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step 28.0
set trim_rounds 4
set trim_percentile 0.95
set trim_tolerance 15.0
set clock_unit_offsets {}

# Routing
set global_route_adjustment 0.15
set router_iterations 64

# Finishing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Repair
# Drivers of pins above 90% of the kit's 320 ps slew limit are swapped to SLVT after routing, the nets still above it
# are buffered on their extraction, and those nets are then planned once more on the heavier wire load.
set eco_max_slew 288
# Drivers of pins still over the limit once routed are swapped to SLVT in the last step
set eco_final_slew 320
# Cells of the paths still short of this hold margin once routed are swapped to a slower threshold, where the setup
# slack through them keeps the reserve
set eco_final_hold_margin 3
set eco_hold_swap_reserve 40
set eco_slew_margin 10
set eco_cap_margin 10
# Repeaters are planned with the top's extracted wire load, in kohm and fF per um.
set eco_wire_rc {0.0323 0.28}
# The stage's extraction equals sign-off's, so the margins cover only the new nets, which are timed on their global
# routes.
set eco_setup_margin 5
set eco_swap_rounds 20
set eco_hold_margin 5
set eco_hold_buffer_percent 1
# Hold uncertainty at the SRAM clock pins: the constraints' own, since their routed clocks are timed here
set eco_sram_hold_uncertainty 10
