source flow/open.tcl

# SETTINGS
set rail_width 0.018
set rail_pitch 0.54
# The M6 straps stand every 10.8 um and the M5 straps every 5.4 um. route-3's 2,140
# markers lined up under the M5 straps, where the rails' stacked vias up to M5 cut M3
# and M4 at every row, and M6 straps at 10.8 um left 5,554 global-route overflow against
# 6,526 at 5.4 um (place-8, place-7). At 10.8 um on M5 as well, signoff-4 read 2.51% of
# drop on VDD and 2.75% on VSS among the clock buffers west of the south macro row,
# where a rail reaches a strap only every 10.8 um through one stack of single cuts.
# The grid rebuilt on signoff-4's database with M5 at 5.4 um read 1.14% and 1.35%
# (ir-1), for 3,357 overflow on its tree against 2,917 (M6 1,920 against 1,572).
set core_strap_pitch 10.8
set core_m5_pitch 5.4
set macro_strap_pitch 2.16
set top_strap_width 1.6
# Half the pitch of signoff-2's grid, whose drop on VDD grew with each south macro's
# distance from the nearest M9 strap (7.4 mV at u_sram_0 beside one, 16.1 mV at
# u_sram_2 between two). M8 and M9 carry no signals.
set top_strap_pitch 10.8
read_db $out_dir/2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 stays free for signals, and M8 runs the same way as M6, so M8 is reached from
# the M5 straps through stacked vias. Its straps lie in the gaps between M6 straps
# to keep clear of those stacks. The cut pitch keeps the V5 to V8 arrays at the
# deck's spacing.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $core_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M8 -width $top_strap_width \
    -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] -pitch $top_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width \
    -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] -pitch $top_strap_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# Each macro draws about 6 mW with its clock energy, so it gets its own M5 straps,
# at least two of each net, wide enough for multi-cut V4 and V5 arrays. The core
# grid's M5 to M8 stacks stop at the macros, so without stacks of their own the
# macro straps were fed only sideways through M6: signoff-1 read 6.73% of drop at
# u_data_buffer.u_sram_4. With the macro straps stacked up to M8, a trial on the
# floorplan with 6 mW in each macro alone read 8.7 mV of drop on VDD, against 50.3 mV
# without.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macro_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macro -layer M5 -width 0.216 \
    -spacing [expr {$macro_strap_pitch / 2 - 0.216}] -pitch $macro_strap_pitch -offset 0.5
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 5

pdngen

# CHECKS
# M8 and M9 carry no resistance in the kit's RC set, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/2_2_pdn.odb
