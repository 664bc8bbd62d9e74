# SETTINGS
# Sign-off read hold 2.5 ps below the repair round's own figure on an input path
# (signoff-7: -1.1 ps at FF from fabric_data[463] to u_ingress.data_spare[463], where
# the finish stage read +1.5 ps), so the last hold misses are repaired to this margin
# on the routed database, and only the nets that change are routed again.
set hold_margin 5.0                 ;# ps
set hold_route_end_iteration 8
set marker_passes 3
set round_input 5_3_repair_2.odb
set round_output 5_4_hold.odb
set round_name hold
set unrouted [file rootname $round_output]_unrouted.odb

# STEPS
# The repair, the router and the timing of the result each run in a session of their
# own. Marker passes and the timing session are the repair round's own steps.
if {![info exists ::env(ROUND_STEP)]} {
    source flow/incremental.tcl
    set report $::env(FLOW_DIR)/reports/${round_name}_round.rpt
    file delete $report
    set round_start [clock seconds]
    set ::env(ROUND_STEP) hold
    exec openroad -no_init -threads $::env(THREADS) -exit flow/hold_fix.tcl >@ stdout 2>@ stderr

    set ::env(REROUTE_INPUT) $unrouted
    set ::env(REROUTE_OUTPUT) $round_output
    set ::env(REROUTE_NAME) $round_name
    set ::env(REROUTE_END_ITERATION) $hold_route_end_iteration

    # A round that changes no net has nothing to route, and the router stops without
    # guides (DRT-0626, on the ECO's round of signoff-11), so the database is copied.
    if {[file size $::env(FLOW_DIR)/reports/${round_name}_nets.txt] == 0} {
        file copy -force $::env(FLOW_DIR)/$unrouted $::env(FLOW_DIR)/$round_output
        set handle [open $report a]
        puts $handle "$round_name route: 0 nets, 0 markers, 0 s"
        close $handle
    } else {
        run_reroute $round_name
    }
    set markers [routed_markers $report]

    set ::env(REPAIR_INPUT) $round_input
    set ::env(REPAIR_OUTPUT) $round_output
    set ::env(REPAIR_NAME) $round_name
    for {set pass 1} {$pass <= $marker_passes && $markers > 0} {incr pass} {
        set ::env(ROUND_STEP) markers
        set ::env(MARKER_PASS) $pass
        exec openroad -no_init -threads $::env(THREADS) -exit flow/route_repair.tcl >@ stdout 2>@ stderr
        set ::env(REROUTE_NAME) ${round_name}_markers_$pass
        run_reroute $::env(REROUTE_NAME)
        set markers [routed_markers $::env(FLOW_DIR)/reports/$::env(REROUTE_NAME)_round.rpt]
        set handle [open $report a]
        puts $handle "markers pass $pass: $markers markers after the router"
        close $handle
    }
    set ::env(ROUND_STEP) timing
    exec openroad -no_init -threads $::env(THREADS) -exit flow/route_repair.tcl >@ stdout 2>@ stderr
    set handle [open $report a]
    puts $handle "round: [expr {[clock seconds] - $round_start}] s"
    close $handle
    puts [read [open $report]]
    exit
}

set stage_corners {ss ff}
source flow/open.tcl
source flow/incremental.tcl
open_stage $round_input
set ::clock_tree_built 1

# PARASITICS
# Extracted in a session of its own and read over a placement estimate, as in the
# repair round, so that the buffers that the repair adds are timed on an estimate.
set spef $out_dir/[file rootname $round_output]_in.spef
set ::env(EXTRACT_ODB) $out_dir/$round_input
set ::env(EXTRACT_SPEF) $spef
file delete $spef
exec openroad -no_init -threads $::env(THREADS) -exit flow/extract.tcl >@ stdout 2>@ stderr
if {![file exists $spef]} {
    error "extraction of $round_input wrote no $spef"
}
set_wire_rc -signal -layer M2
estimate_parasitics -placement
foreach corner $stage_corners {
    read_spef -corner $corner $spef
}
read_func_constraints
report_timing_groups ${round_name}_in {ss max ff min ss min}

# HOLD REPAIR
set cells_before [cell_state]
set nets_before [net_state]
repair_timing -hold -hold_margin $hold_margin
legalize_changed $cells_before 1
set changes [cell_changes $cells_before]

# GLOBAL ROUTE
lassign [prepare_route $nets_before $round_name] changed_count rerouted
set summary [format "%s: %d nets changed, %d to route again, cells %d added, %d resized, %d moved, %d removed" \
    $round_name $changed_count $rerouted [dict get $changes added] [dict get $changes resized] \
    [dict get $changes moved] [dict get $changes removed]]
set handle [open $report_dir/${round_name}_round.rpt a]
puts $handle $summary
close $handle
puts $summary
write_db $out_dir/$unrouted
