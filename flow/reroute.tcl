source flow/settings.tcl
source flow/incremental.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(FLOW_DIR)
set report_dir $out_dir/reports
set prefix $::env(REROUTE_NAME)
set end_iteration $::env(REROUTE_END_ITERATION)

# A session of the router's own, with no timer or parasitics loaded, because the router
# needs about 14 GB on this block.
read_db $out_dir/$::env(REROUTE_INPUT)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
set block [ord::get_db_block]

set handle [open $report_dir/${prefix}_nets.txt]
set names [split [string trim [read $handle]] "\n"]
close $handle
set routed {}
foreach name $names {
    if {[$block findNet $name] eq "NULL"} {
        error "net $name of the list is not in the database"
    }
    dict set routed $name 1
}

# Nets of the pins at which an earlier session stopped (run_reroute) lose their wires
# and keep their guides.
foreach pin $::env(REROUTE_EXTRA_PINS) {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net eq "NULL"} {
        error "pin $pin has no net"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set routed [$net getName] 1
    puts "$prefix: [$net getName] of $pin routed again"
}

# GUIDES
# The router routes every net that has guides, wired or not (on route-3 it assigned
# tracks to the whole design again), so the guides of the nets that keep their wires
# are set aside while it runs and put back for the next round.
set aside {}
foreach net [signal_nets] {
    if {[dict exists $routed [$net getName]]} continue
    foreach guide [$net getGuides] {
        lappend aside [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
}
puts "$prefix: [dict size $routed] nets to route, [llength $aside] guides of the others set aside"

# DETAILED ROUTE
set drc_file $report_dir/${prefix}_drc.rpt
file delete $drc_file
set start [clock seconds]
detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter $end_iteration
set markers [marker_count $drc_file]
set seconds [expr {[clock seconds] - $start}]

foreach saved $aside {
    lassign $saved net layer via_layer box congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
}

# CHECKS
set unwired [unwired_nets]
if {[llength $unwired]} {
    error "[llength $unwired] nets have no wires, first [lindex $unwired 0]"
}
set antenna_nets [check_antennas -report_file $report_dir/${prefix}_antennas.rpt]
if {$antenna_nets} {
    error "$antenna_nets nets break antenna rules"
}

set summary [format "%s route: %d nets, %d markers, %d s" $prefix [dict size $routed] $markers $seconds]
set handle [open $report_dir/${prefix}_round.rpt a]
puts $handle $summary
close $handle
puts $summary
write_db $out_dir/$::env(REROUTE_OUTPUT)
