source flow/open.tcl
open_stage 3_1_global_place.odb
set block [ord::get_db_block]

# REPAIR AT THE PLACEMENT ESTIMATE
# Repair leaves constant nets alone, and scan_en reaches every scan flop, so the
# case analysis on the test controls is lifted while ports and nets are repaired.
estimate_parasitics -placement
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
buffer_ports
repair_design
set_case_analysis 0 $test_controls

# Setup repair runs long while the RTL still misses by far, so a quick run leaves it out.
if {$::env(EFFORT) eq "full"} {
    repair_timing -setup -setup_margin 0
}
global_connect

# DETAILED PLACEMENT
# The legalizer takes the partial blockages in the macro channels as full ones,
# so they are removed once global placement has kept the channels sparse.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
pad_datapath detail
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies
require_clean_setup

# TIMING BY PATH GROUP
estimate_parasitics -placement
set macros [get_cells -filter "ref_name == $macro_master" *]
set macro_clock_pins [get_pins -of_objects $macros -filter "name == rclk || name == wclk"]
set macro_data_pins [get_pins -of_objects $macros -filter "direction == input && name != rclk && name != wclk"]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set groups {}
foreach clock {clk ring_clk} {
    set starts [all_registers -clock $clock -clock_pins]
    set ends [all_registers -clock $clock -data_pins]
    if {$clock eq "clk"} {
        set starts [concat $starts $macro_clock_pins]
        set ends [concat $ends $macro_data_pins]
    }
    lappend groups ${clock}_in_to_reg $inputs $ends
    lappend groups ${clock}_reg_to_reg $starts $ends
    lappend groups ${clock}_reg_to_out $starts $outputs
}
lappend groups in_to_out $inputs $outputs

set summary [open $report_dir/place_timing.rpt w]
puts $summary [format "%-20s %10s  %s" group "slack (ps)" endpoint]
foreach {group from to} $groups {
    set paths [find_timing_paths -from $from -to $to -path_delay max -corner ss -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts $summary [format "%-20s %10s" $group "no path"]
        continue
    }
    set path [lindex $paths 0]
    puts $summary [format "%-20s %10.1f  %s" $group [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    report_checks -from $from -to $to -path_delay max -corner ss -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/place_$group.rpt
}
close $summary
puts [read [open $report_dir/place_timing.rpt]]

report_worst_slack -max > $report_dir/place_slack.rpt
report_tns >> $report_dir/place_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout >> $report_dir/place_slack.rpt

# UTILIZATION
# Cells, taps and macros over the core, as the floorplan was sized.
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set handle [open $report_dir/place_area.rpt w]
puts $handle [format "instances %d, area %.1f um2, core %.1f um2, utilization %.1f%%" \
    [llength [$block getInsts]] $used $core_area [expr {100.0 * $used / $core_area}]]
close $handle
puts [read [open $report_dir/place_area.rpt]]

write_db $out_dir/3_2_place.odb
