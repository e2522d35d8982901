# hju_bank scan shift mode

source /opt/signoff/sdc.tcl

# Core and ring clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan shift on in this mode
set_case_analysis 1 [get_ports scan_en]
# Match the top's shift setting of the test mode
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have only a typical view, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Core ports at 40% of the shift period
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {req_valid req_data* res_credit rst_n scan_en test_mode scan_in*}]
set core_outputs [get_ports {req_credit res_valid res_data* scan_out*}]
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
