# hju_top back-end settings

# Clock
set clock_wire_layer M5
set clock_route_layers M4-M7
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set sink_cluster_size 20
set sink_cluster_diameter 50
# SRAM clock pins: their lead on the mean register arrival, the estimated delay from a tap of the register tree
# to the pins, and the miss that moves an SRAM to another tap, all late arrivals at the slow corner
set sram_clock_lead 50
set sram_path_delay 110
set sram_clock_tolerance 10
# Taps tried, each measured, for an SRAM that misses the target by more than the tolerance
set sram_tap_trials 8
# Hold uncertainty at the SRAM clock pins during hold repair: the constraints' 10 ps and 20 ps more
set sram_hold_uncertainty 30
# Hold uncertainty at the registers that the banks' outputs reach, during every hold repair: the constraints' 10 ps
# and 15 ps more, since a bank's fast view times those paths 10 ps later than flat timing does (release-4,
# u_bank2/scan_out[0] at FF); their setup keeps at least 401 ps at SS in flat timing (req_credit)
set block_output_hold_uncertainty 25
set hold_margin 12
set setup_margin 0
set hold_buffer_percent 40
set hold_buffers {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 100.0
set delay_buffer BUFx4_ASAP7_75t_L
set delay_threshold 10.0
set delay_step 28.0
set trim_rounds 4
set trim_percentile 0.95
set trim_tolerance 15.0
# Clock the request registers 10 ps after the balancing target
# The request crossbar's arbitration and select fan-out fill the cycle from the lane windows, while the path from
# these registers to the bank pins keeps about 200 ps of its budget (flat timing at SS). The offset was 30 ps: the
# request registers then came latest over both levels once routed (562.5 ps at SS, skew 108.4 ps), where the banks'
# registers span 457.3 to 534.2 ps, and their setup paths kept at least 10 ps (release-3, 12 endpoints within
# 20 ps), so the global-route repair and the repair stage take up the 20 ps given back.
set clock_unit_offsets {u_request.g_bank* 10.0}
# Bank clock latency at SS from the clock pin to the mean register: the core clock's is read from the routed
# bank's clock report, and the ring clock's is that of a routed bank at queue depth 12
set bank_clock_report build/hju_bank/reports/final.clock.txt
set bank_clock_latency {ring_clk 178.0}

# Routing
set hold_mend_cell HB4xp67_ASAP7_75t_L
set hold_mend_rounds 3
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
# Nets near the limit whose driver is already the strongest buffer, with at least 16 loads, are split between the
# driver and a copy of it at the far loads, which keeps each path's stages
set eco_split_footprints {BUFx24}
set eco_split_min_loads 16
# Cells of the paths still short of this hold margin once routed are swapped to a slower threshold, where the setup
# slack through them keeps the reserve
set eco_final_hold_margin 3
set eco_hold_swap_reserve 40
set eco_slew_margin 10
set eco_cap_margin 10
# The routed repair plans repeaters with the wire load of the extracted spine buses, in kohm and fF per um, about
# 1.6 times the placement estimate's capacitance.
set eco_wire_rc {0.0323 0.28}
# The stage's extraction equals sign-off's, so the margins cover only the new nets, which are timed on their global
# routes.
set eco_setup_margin 5
set eco_swap_rounds 20
set eco_hold_margin 5
set eco_hold_buffer_percent 1
# Hold uncertainty at the SRAM clock pins: the constraints' own, since their routed clocks are timed here
set eco_sram_hold_uncertainty 10
# Clock pins whose edge at SS is slower than the 60 ps that sign-off allows at TT get a clock buffer for each group
# of such pins within 40 um of one another.
set eco_clock_slew 60
set eco_clock_reach 40
set eco_clock_buffer BUFx12_ASAP7_75t_L
# Hold uncertainty for the repair at the sinks of those buffers, whose nets have no wire until routed (the ring
# node's links lost 12 ps of hold at FF from the repair's estimate to the routed extraction), and at the ring
# clock's registers, whose 10 ns period leaves setup room for the wider margin (a ring register lost 6 ps)
set eco_split_hold_uncertainty 30
set eco_clock_hold_uncertainty {ring_clk 25}
