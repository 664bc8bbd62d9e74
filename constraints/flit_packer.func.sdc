# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional mode: scan flops take D, and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macro Liberty is a typical view only, so it carries a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# CLK INTERFACES
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Fabric header and data channels
# Every fabric output (the two ready outputs, the core ready and the space count) has
# the ready budget, so they are found by direction rather than by name.
set fabric_inputs [get_ports {fabric_header_valid fabric_header[*] fabric_data_valid fabric_data[*]}]
set fabric_outputs [get_ports -filter "direction == output" fabric_*]
set_input_delay {*}$core_clock -max 530 $fabric_inputs
set_input_delay {*}$core_clock -min 0 $fabric_inputs
set_output_delay {*}$core_clock -max 530 $fabric_outputs
set_output_delay {*}$core_clock -min 0 $fabric_outputs

# Sector output and flow control
set sector_outputs [get_ports {sector_valid sector_index[*] sector_data[*]}]
set_output_delay {*}$core_clock -max 470 $sector_outputs
set_output_delay {*}$core_clock -min 0 $sector_outputs
set_input_delay {*}$core_clock -max 530 [get_ports sector_ready]
set_input_delay {*}$core_clock -min 0 [get_ports sector_ready]

# Credit return
set_input_delay {*}$core_clock -max 530 [get_ports {credit_return[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {credit_return[*]}]
# The credit ready output has the default output budget. The list stays empty until
# the RTL has the port.
set credit_outputs [get_ports -filter "direction == output" credit_*]
set_output_delay {*}$core_clock -max 530 $credit_outputs
set_output_delay {*}$core_clock -min 0 $credit_outputs

# Scan chains 0 to 14
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 530 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 530 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# RING_CLK INTERFACES
set ring_clock [at_mean_arrival ring_clk]

# Register ring
set_input_delay {*}$ring_clock -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chain 15
set_input_delay {*}$ring_clock -max 530 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max 530 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# Core to ring: two-flop synchronizers and held data qualified by a four-phase
# handshake. Bounded to one core period rather than timed.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks ring_clk]
# Core to ring: no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core: two-flop synchronizers and held data qualified by a four-phase
# handshake. Bounded to one core period rather than timed.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring to core: no hold relation between the two clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# The resets carry no budget of their own. They are referred to their domain
# clock at zero only so that every input is constrained, and bounded below.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
# Core reset is asserted asynchronously and released through its own synchronizer,
# so it is bounded rather than timed.
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
# Core reset: asynchronous, so no hold check.
set_false_path -hold -from [get_ports rst_n]
# Ring reset is asserted asynchronously and released through its own synchronizer,
# so it is bounded rather than timed.
set_max_delay -ignore_clock_latency 1176 -from [get_ports ring_rst_n]
# Ring reset: asynchronous, so no hold check.
set_false_path -hold -from [get_ports ring_rst_n]
