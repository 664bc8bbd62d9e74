# SETTINGS
set moved_ports {credit_return[*] credit_ready}
set pin_layers {M4 M6}              ;# as the floorplan's east-edge pins
set pin_depth 0.4                   ;# um into the die
set pin_span_start 0.75             ;# of the core height: the east edge's northern quarter
set moved_setup_margin 10.0         ;# ps, on the placement estimate
# The router runs until it has no markers left, as in the route stage, because the repair
# round that follows routes again every net that a marker names.
set eco_route_end_iteration 64

# STEPS
# The changes and the route of the changed nets run in sessions of their own, started
# from this one, so that the router's session holds no timer.
if {![info exists ::env(ECO_STEP)]} {
    source flow/incremental.tcl
    set stage_start [clock seconds]
    set report $::env(FLOW_DIR)/reports/eco_pins_round.rpt
    file delete $report
    set ::env(ECO_STEP) pins
    exec openroad -no_init -threads $::env(THREADS) -exit flow/eco.tcl >@ stdout 2>@ stderr
    set ::env(REROUTE_INPUT) 5_1_eco_pins_unrouted.odb
    set ::env(REROUTE_OUTPUT) 5_1_eco_pins.odb
    set ::env(REROUTE_NAME) eco_pins
    set ::env(REROUTE_END_ITERATION) $eco_route_end_iteration
    run_reroute $::env(REROUTE_NAME)
    set handle [open $report a]
    puts $handle "ECO pins: [expr {[clock seconds] - $stage_start}] s"
    close $handle
    puts [read [open $report]]
    exit
}

set stage_corners {ss ff}
source flow/open.tcl
source flow/incremental.tcl

# BASE DATABASE
# The base's routed database, with the ECO's constraints. Fill is taken out so that
# new cells can be placed, and is put back by the finish stage.
read_db $::env(ECO_BASE_ODB)
read_func_constraints
source $rc_script
set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1

remove_fillers
freeze_clock_tree
set cells_before [cell_state]
set nets_before [net_state]

# PINS
# The floorplan keeps the northern quarter of the east edge free for this bus. Its
# pins are spread evenly there in name order, as the floorplan spreads an edge, so
# that credit_return[0] lies at the south end, nearest the west end of the north span
# it leaves, and the nets from the two spans to the pin buffers do not cross.
proc port_names {patterns} {
    global block
    set names {}
    foreach pattern $patterns {
        set glob [string map {[ \\[ ] \\]} $pattern]
        set found {}
        foreach bterm [$block getBTerms] {
            if {[string match $glob [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        if {![llength $found]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

set core [$block getCoreArea]
set die [$block getDieArea]
set span_y0 [expr {([$core yMin] + $pin_span_start * [$core dy]) / double($dbu)}]
set span_y1 [expr {[$core yMax] / double($dbu)}]
set edge_x [expr {[$die xMax] / double($dbu)}]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[$box xMax] == [$die xMax] && $y > $span_y0 && $y < $span_y1} {
                error "port [$bterm getName] already lies in the east edge's northern quarter"
            }
        }
    }
}

suppress_message PPL 70
set names [port_names $moved_ports]
set moved_nets [lmap name $names {[$block findBTerm $name] getNet}]
set step [expr {($span_y1 - $span_y0) / [llength $names]}]
set index 0
foreach name $names {
    set layer_name [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set width [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / double($dbu)}]
    set y [expr {$span_y0 + ($index + 0.5) * $step}]
    place_pin -pin_name $name -layer $layer_name -location [list $edge_x $y] -pin_size [list $pin_depth $width] \
        -force_to_die_boundary
    incr index
}
puts [format "pins: %d ports moved to the east edge, y %.2f to %.2f um, %.3f um apart" \
    [llength $names] $span_y0 $span_y1 $step]

# GLOBAL ROUTE OF THE MOVED NETS
set moved_nets [global_route_nets $moved_nets $nets_before eco_pins_moved]

# BUFFERING AND SIZING ON THE MOVED NETS
# Timed on the placement estimate. The global-route estimate stopped eco-2 with
# RSZ-0074 on one of the base's nets whose guides did not reach its pins, and the
# base's extracted wires do not hold the moved nets. Every other net and cell is
# held, so that only the moved nets and the cells on them are buffered or sized
# here. The repair round that follows works on the extracted wires of the whole block.
estimate_parasitics -placement
set moved_cells {}
foreach net $moved_nets {
    foreach iterm [$net getITerms] {
        dict set moved_cells [[$iterm getInst] getName] 1
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {$net ni $moved_nets && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set held_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $moved_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
report_timing_groups eco_pins_in {ss max ff min}
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls
repair_timing -setup -setup_margin $moved_setup_margin
foreach object [concat $held_nets $held_cells] {
    $object setDoNotTouch 0
}
report_timing_groups eco_pins {ss max ff min}

legalize_changed $cells_before
set changes [cell_changes $cells_before]

# GLOBAL ROUTE
lassign [prepare_route $nets_before eco_pins [nets_over_cells $cells_before]] changed_count rerouted
set summary [format "ECO pins: %d pins moved, %d nets changed, %d to route again, cells %d added, %d resized, %d moved, %d removed" \
    [llength $names] $changed_count $rerouted [dict get $changes added] [dict get $changes resized] [dict get $changes moved] \
    [dict get $changes removed]]
set handle [open $report_dir/eco_pins_round.rpt a]
puts $handle $summary
close $handle
puts $summary
write_db $out_dir/5_1_eco_pins_unrouted.odb
