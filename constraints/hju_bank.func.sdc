# hju_bank functional mode

source /opt/signoff/sdc.tcl

# Core and ring clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan shift off in this mode
set_case_analysis 0 [get_ports scan_en]
# Match the top's functional setting of the test mode
set_case_analysis 0 [get_ports test_mode]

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

# Request and result ports, one cycle of flight from the top
# Every core port of the bank meets a register at the top. The farthest bank lies about 450 um of spine from the
# crossbar that drives it, and that flight with the top register's clock-to-output takes about 700 ps of the
# 1,000 ps cycle. So 700 ps is outside the bank, which leaves 300 ps less uncertainty and setup inside it. The
# minimum delays take no credit for the flight.
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {req_valid req_data* res_credit rst_n scan_en test_mode scan_in*}]
set core_outputs [get_ports {req_credit res_valid res_data* scan_out*}]
set_input_delay {*}$core_clock -max 700 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 700 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Register ring, same budget as at the unit's ring ports
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in* ring_rst_n ring_scan_in}]
set ring_outputs [get_ports {ring_out* ring_scan_out}]
set_input_delay {*}$ring_clock -max 4500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4500 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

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
