# CLK INTERFACES
# Read after the base constraints. Only the two budgets that the top level's floorplan
# revision changed are set again here, against the same reference register.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Sector output
# The top level moved the receive-side block, and the sector output's route to it now
# takes 560 ps of the cycle outside the block (470 before).
set_output_delay {*}$core_clock -max 560 [get_ports {sector_valid sector_index[*] sector_data[*]}]

# Credit return
# The bus now comes from the moved block to the east edge, beside the sector output,
# and arrives 640 ps into the cycle (530 before). The credit ready output keeps the
# default budget of the base constraints.
set_input_delay {*}$core_clock -max 640 [get_ports {credit_return[*]}]
