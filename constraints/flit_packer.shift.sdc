# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Shift mode: every scan flop takes SI, and clock gates are forced open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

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
# Every port is budgeted at 40% of the shift period.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
# Fabric, sector and credit ports are found by direction, so that outputs added to
# those interfaces are budgeted as soon as the RTL has them.
set core_inputs [concat [get_ports -filter "direction == input" {fabric_* sector_* credit_*}] \
    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]]
set core_outputs [concat [get_ports -filter "direction == output" {fabric_* sector_* credit_*}] \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# RING_CLK INTERFACES
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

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
# The test program holds both resets released while the chains shift, and changes a
# reset only with the clocks stopped, so shift mode holds them at 1 and the paths from
# the reset pins through the test_mode bypass (to the reset flops, the ready outputs
# and the ring's copy of the core reset) carry no timing check. Timed as inputs, the
# core reset's path into the ring's synchronizer fell under the bound between the two
# clocks; with the func bound of one core period, the paths to the outputs missed by
# 3.75 ns in signoff-1.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]
