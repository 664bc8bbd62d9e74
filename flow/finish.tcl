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

# REPORTS
report_timing_groups final {ss max ff min ss min ff max}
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
