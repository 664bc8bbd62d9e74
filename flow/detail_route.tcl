source flow/open.tcl

# SETTINGS
# The router stops after this iteration and keeps its markers for sign-off to judge.
# Unbounded, route-1 took 2 h 40 min to reach 166 markers after 14 iterations, and the
# run of grt-4 stood at 2,140 markers after iteration 7 with the later iterations taking
# about 8 minutes each; a whole pass to sign-off then does not fit one working session.
set route_end_iteration 7
set route_repair_passes 0           ;# further router calls on remaining markers, each near a full route
open_stage 5_1_grt.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global routes"
}

# DETAILED ROUTE
# Each further call starts from the routes in place and works only on the
# remaining markers, so it serves as the incremental repair.
# Markers are counted both in the router's report and in the database, because
# a clean run may leave either one out.
proc marker_count {file} {
    set count 0
    if {[file exists $file]} {
        set handle [open $file]
        set count [regexp -all -line {^violation type:} [read $handle]]
        close $handle
    }
    set category [[ord::get_db_block] findMarkerCategory DRC]
    if {$category ne "NULL"} {
        set count [expr {max($count, [$category getMarkerCount])}]
    }
    return $count
}

set end_iteration $route_end_iteration
set repair_passes $route_repair_passes
set start [clock seconds]
set drc_file $report_dir/route_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -output_maze $out_dir/route_maze.log -verbose 1 \
    -droute_end_iter $end_iteration -drc_report_iter_step 1
set markers [marker_count $drc_file]
for {set pass 1} {$markers > 0 && $pass <= $repair_passes} {incr pass} {
    puts "detailed route: $markers markers, repair pass $pass"
    detailed_route -output_drc $drc_file -output_maze $out_dir/route_maze.log -verbose 1
    set markers [marker_count $drc_file]
}
puts "detailed route: [expr {[clock seconds] - $start}] s, $markers markers"

# Markers that remain are kept in the database and the report, and the routed
# database is written all the same, so that a repair stage can start from it
# rather than from a new route. The sign-off DRC judges the result.
set handle [open $report_dir/route_markers.txt w]
puts $handle "markers $markers"
close $handle

# CHECKS
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.rpt]
if {$antenna_nets} {
    error "$antenna_nets nets break antenna rules"
}
set open_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
if {[llength $open_nets]} {
    error "[llength $open_nets] nets have no wires, first [lindex $open_nets 0]"
}
puts "route: every signal net wired"

write_db $out_dir/5_2_route.odb
