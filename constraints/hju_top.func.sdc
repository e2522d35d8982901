# hju_top functional mode

source /opt/signoff/sdc.tcl

# Core and ring clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan shift off in this mode
set_case_analysis 0 [get_ports scan_en]
# Use the reset synchronizers in this mode
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {out*_valid out*_data*}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# West edge, input lanes
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 400 [get_ports {in*_valid in*_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {in*_valid in*_data*}]
set_output_delay {*}$core_clock -max 400 [get_ports in*_ready]
set_output_delay {*}$core_clock -min 0 [get_ports in*_ready]

# East edge, result lanes
set_output_delay {*}$core_clock -max 500 [get_ports {out*_valid out*_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {out*_valid out*_data*}]
set_input_delay {*}$core_clock -max 500 [get_ports out*_ready]
set_input_delay {*}$core_clock -min 0 [get_ports out*_ready]

# South edge, core reset and test ports
set_input_delay {*}$core_clock -max 500 [get_ports {rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$core_clock -min 0 [get_ports {rst_n scan_en test_mode scan_in*}]

# Leave the scan inputs' setup to the shift mode
# Every load of a scan input is the SI pin of a scan flop in its bank's chain, and with scan_en held low every scan
# flop takes its D input, so no scan input is read in this mode. The bank's equivalence check proves it with scan_en
# and test_mode low. The hold check stays.
set_false_path -setup -from [get_ports scan_in*]

set_output_delay {*}$core_clock -max 500 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# South edge, register ring
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 4500 [get_ports ring_in*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_clock -max 4500 [get_ports ring_out*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out*]
set_input_delay {*}$ring_clock -max 500 [get_ports {ring_rst_n ring_scan_in}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_rst_n ring_scan_in}]
set_output_delay {*}$ring_clock -max 500 [get_ports ring_scan_out]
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

# Ring reset into the core's tracking synchronizer
# ring_rst_n reaches clk only through the sync_bit that clears the lanes' join tracking while both resets are low.
# Its input delay of 500 ps from the ring clock's mean arrival already spends the core cycle of the bound above, and
# a single bit has no bundle to hold together, so the bound leaves the path inside the unit about one core cycle.
set_max_delay 2000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
