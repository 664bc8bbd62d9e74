# SETTINGS
# Margins on the extracted wires. Sign-off reads the same extraction rules, so these
# only cover the nets that the router draws again after the repair.
set eco_setup_margin 5.0            ;# ps
set eco_hold_margin 5.0             ;# ps
set eco_slew_margin 10              ;# percent of the Liberty limits
# Sign-off bounds the slew at register clock pins to 60 ps at the typical corner. Where
# the wire sets it, the slow corner reads little more (71.2 against 69.7 ps on route-2).
set clock_pin_slew_ss 55.0          ;# ps at SS
set clock_buffer BUFx12f_ASAP7_75t_SL
# The round's router stops after iteration 8. On signoff-4's round it held 28 to 30
# markers from iteration 4 to 16 and then grew to 3,006 by iteration 57, at about
# five minutes an iteration, however few nets it had. Most of the 28 lie at the pins of
# buffers that the round added, and routing alone did not clear them: a further router
# session on the 49 nets on both sides of the markers started again at 28.
set eco_route_end_iteration 8

# The ECO runs the same round on its own database with the clock tree frozen.
set round_input [expr {[info exists ::env(REPAIR_INPUT)] ? $::env(REPAIR_INPUT) : "5_2_route.odb"}]
set round_output [expr {[info exists ::env(REPAIR_OUTPUT)] ? $::env(REPAIR_OUTPUT) : "5_3_repair.odb"}]
set round_name [expr {[info exists ::env(REPAIR_NAME)] ? $::env(REPAIR_NAME) : "repair"}]
set clock_tree_frozen [expr {[info exists ::env(CLOCK_TREE_FROZEN)] && $::env(CLOCK_TREE_FROZEN)}]
set unrouted [file rootname $round_output]_unrouted.odb

# STEPS
# The repair, the route of the changed nets and the timing of the result each run in a
# session of their own, started from this one. The router alone takes about 14 GB on
# this block, and beside the repair's timer and parasitics of two corners the round
# reached 21 GB.
if {![info exists ::env(ROUND_STEP)]} {
    source flow/incremental.tcl
    set round_start [clock seconds]
    set report $::env(FLOW_DIR)/reports/${round_name}_round.rpt
    file delete $report
    set ::env(ROUND_STEP) repair
    exec openroad -no_init -threads $::env(THREADS) -exit flow/route_repair.tcl >@ stdout 2>@ stderr
    set ::env(REROUTE_INPUT) $unrouted
    set ::env(REROUTE_OUTPUT) $round_output
    set ::env(REROUTE_NAME) $round_name
    set ::env(REROUTE_END_ITERATION) $eco_route_end_iteration
    run_reroute $::env(REROUTE_NAME)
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

# PARASITICS
# Extracted from the routed wires in a session of its own, since extraction drops the
# router's patches from the database it works on, and read once for each corner. The
# constraints are read again afterwards, since the port budgets refer to the mean
# clock arrival.
proc read_extracted {odb spef} {
    global stage_corners
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $spef
    file delete $spef
    exec openroad -no_init -threads $::env(THREADS) -exit flow/extract.tcl >@ stdout 2>@ stderr
    if {![file exists $spef]} {
        error "extraction of $odb wrote no $spef"
    }
    foreach corner $stage_corners {
        read_spef -corner $corner $spef
    }
    read_func_constraints
}

# TIMING AFTER THE ROUND
if {$::env(ROUND_STEP) eq "timing"} {
    open_stage $round_output
    set ::clock_tree_built 1
    read_extracted $out_dir/$round_output $out_dir/[file rootname $round_output].spef
    report_timing_groups $round_name {ss max ff min ss min}
    exit
}

open_stage $round_input
set block [ord::get_db_block]
set ::clock_tree_built 1
read_extracted $out_dir/$round_input $out_dir/[file rootname $round_output]_in.spef
report_timing_groups ${round_name}_in {ss max ff min ss min}

set cells_before [cell_state]
set nets_before [net_state]
set marked [marker_nets]
puts "nets in the router's markers: [llength $marked]"
if {$clock_tree_frozen} {
    freeze_clock_tree
}

# CLOCK-PIN SLEW
# Sign-off bounds the slew at register clock pins. On route-2 the 13 pins over it
# (about 70 ps at both SS and TT, so set by the wire) sat at the keep-out's south-west
# corner, fed from leaf buffers on its east side, and the tree builder's clusters do
# not see the keep-out. Register clock pins over the bound at SS get a buffer of the
# tree's cell at their centroid, fed from their leaf net. Macro clock pins are left as
# they are, since a buffer there would eat into their early offset. The ECO leaves the
# tree as the base built it.
# Pins of one leaf net are grouped by distance first. One buffer at the centroid of
# pins on both sides of a leaf left 59 um of wire to the farthest (141 ps of slew and
# a 48 ps hold miss at FF on route-3).
set clock_group_distance 20.0       ;# um between a pin and the first of its group
set index 0
if {!$clock_tree_frozen} {
    set slow_pins {}
    foreach clock_pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $clock_pin]
        if {[get_property $cell ref_name] eq $macro_master} continue
        if {[get_property $clock_pin slew_max] <= $clock_pin_slew_ss} continue
        dict lappend slow_pins [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
    set dbu [$block getDbUnitsPerMicron]
    dict for {net_name pins} $slow_pins {
        set groups {}
        foreach pin $pins {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
            set joined 0
            for {set group 0} {$group < [llength $groups]} {incr group} {
                lassign [lindex $groups $group] gx gy members
                if {abs($px - $gx) + abs($py - $gy) <= $clock_group_distance * $dbu} {
                    lset groups $group [list $gx $gy [concat $members [list $pin]]]
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend groups [list $px $py [list $pin]]
            }
        }
        foreach group $groups {
            set members [lindex $group 2]
            set x 0.0
            set y 0.0
            foreach pin $members {
                lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
            }
            set x [expr {$x / [llength $members] / $dbu}]
            set y [expr {$y / [llength $members] / $dbu}]
            insert_buffer -buffer_cell $clock_buffer -net [get_nets $net_name] -load_pins $members \
                -location [list $x $y] -buffer_name clock_slew_buffer_$index -net_name clock_slew_net_$index
            puts [format "clock-pin slew: %d pins of %s to a buffer at (%.1f, %.1f)" [llength $members] $net_name $x $y]
            incr index
        }
    }
}
puts "clock-pin slew buffers: $index"

# REPAIR
# Slew and capacitance with the case analysis on the test controls lifted as at
# placement, then setup, then hold.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 $test_controls
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

legalize_changed $cells_before
set changes [cell_changes $cells_before]

# GLOBAL ROUTE
lassign [prepare_route $nets_before $round_name $marked] changed_count rerouted
set summary [format "%s: %d nets changed or marked, %d to route again, cells %d added, %d resized, %d moved, %d removed" \
    $round_name $changed_count $rerouted [dict get $changes added] [dict get $changes resized] [dict get $changes moved] \
    [dict get $changes removed]]
set handle [open $report_dir/${round_name}_round.rpt a]
puts $handle $summary
close $handle
puts $summary
write_db $out_dir/$unrouted
