source flow/open.tcl

# SETTINGS
# The router runs until it has no markers left. ROUTE_END_ITERATION stops it earlier,
# for trials only, in a build folder of their own.
set route_end_iteration [expr {[info exists ::env(ROUTE_END_ITERATION)] ? $::env(ROUTE_END_ITERATION) : 64}]
open_stage 5_1_grt.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global routes"
}

# KEEP-OUT
# The global router takes a few nets straight across the keep-out's routing blockage
# (26 in grt-8), and the router cannot leave a net's guides, so such a net keeps its
# marker to the end (route-6). Their guides are taken round the keep-out first.
source flow/incremental.tcl
set guided_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        lappend guided_nets $net
    }
}
puts "guides of [detour_keepout_guides $guided_nets] nets taken round the keep-out"

# DETAILED ROUTE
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

set start [clock seconds]
set drc_file $report_dir/route_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -output_maze $out_dir/route_maze.log -verbose 1 \
    -droute_end_iter $route_end_iteration -drc_report_iter_step 1
set markers [marker_count $drc_file]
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
