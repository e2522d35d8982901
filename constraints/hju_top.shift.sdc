# hju_top scan shift mode

source /opt/signoff/sdc.tcl

# Core and ring clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan shift on in this mode
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers in this mode
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {out*_valid out*_data*}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Core clock ports at 40% of the shift period
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {in*_valid in*_data* out*_ready rst_n scan_en test_mode scan_in*}]
set core_outputs [get_ports {in*_ready out*_valid out*_data* scan_out*}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Register ring and ring scan chain
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 4500 [get_ports ring_in*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_clock -max 4500 [get_ports ring_out*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out*]
set_input_delay {*}$ring_clock -max 4000 [get_ports {ring_rst_n ring_scan_in}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_rst_n ring_scan_in}]
set_output_delay {*}$ring_clock -max 4000 [get_ports ring_scan_out]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_scan_out]

# Core to ring crossings
# Every crossing is a four-phase handshake through sync_bit, so its data needs only a bound of one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core crossings
# The ring side holds the offered data while its request is high, so one core cycle bounds the skew of the bundle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Ring reset into the lanes' join tracking
# With the synchronizers bypassed, ring_rst_n reaches the tracking registers in clk through the reset logic. The pin
# is held high while the chains shift, and its input delay of 4000 ps from the ring clock's mean arrival already
# exceeds the bound above, so this bound leaves the path inside the unit about 1.5 ns.
set_max_delay 6000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
