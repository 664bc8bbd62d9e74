set stage_corners {ss ff}
source flow/open.tcl
open_stage [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "5_2_route.odb"}]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_func_constraints

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# NAMES
# A net named like an instance is read as a pin of that instance from SPEF, and
# Yosys stops on such a netlist, so these nets take a suffix.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "nets renamed apart from instances: $renamed"

# VIEWS
# Written before extraction, which drops the router's patches from the database.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $out_dir/6_final.v

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same SPEF. It is
# read once for each corner, since a single read leaves the fast corner unannotated.
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/6_final.spef
foreach corner $stage_corners {
    read_spef -corner $corner $out_dir/6_final.spef
}

# The port budgets refer to the mean clock arrival, which the constraints measure when
# they are read, so they are read again on the extracted wires. Read only before the
# extraction, signoff-11's finish took a register 7.2 ps early at FF as the reference and
# read hold -1.7 ps at fabric_data[412], where the hold stage had read +5.4 ps.
read_func_constraints

# REPORTS
report_timing_groups final {ss max ff min ss min ff max}

# PORT BUDGETS
# Worst setup slack at SS and hold slack at FF of each port group, the ports that the
# ECO moves or budgets anew among them.
set port_groups [list \
    fabric_inputs [get_ports -filter "direction == input" fabric_*] \
    fabric_outputs [get_ports -filter "direction == output" fabric_*] \
    sector_outputs [get_ports {sector_valid sector_index[*] sector_data[*]}] \
    sector_ready [get_ports sector_ready] \
    credit_return [get_ports {credit_return[*]}] \
    credit_ready [get_ports credit_ready]]
set handle [open $report_dir/final_ports.rpt w]
puts $handle [format "%-16s %-6s %-6s %10s  %s" ports corner check "slack (ps)" path]
foreach {name ports} $port_groups {
    set side [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
    foreach {corner delay} {ss max ff min} {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        set paths [find_timing_paths $side $ports -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            puts $handle [format "%-16s %-6s %-6s %10s" $name $corner $check "no path"]
            continue
        }
        set path [lindex $paths 0]
        puts $handle [format "%-16s %-6s %-6s %10.1f  %s to %s" $name $corner $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $handle
puts [read [open $report_dir/final_ports.rpt]]
report_design_area
set handle [open $report_dir/final_area.rpt w]
set dbu [$block getDbUnitsPerMicron]
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [expr {[$master isBlock] ? "macro" : [string tolower [$master getType]]}]
    dict incr counts $type
}
dict for {type count} $counts {
    puts $handle [format "%-16s %8d" $type $count]
}
close $handle
puts [read [open $report_dir/final_area.rpt]]
