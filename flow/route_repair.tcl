# SETTINGS
# Margins on the extracted wires. Sign-off reads the same extraction rules, so these
# cover the nets that the router draws again after the repair. The round's own setup
# figure fell by 19 ps on signoff-4, 21 ps on signoff-5 and 36 ps on signoff-6 once its
# router had drawn the changed nets again, so the base's round repairs to 40 ps. The
# ECO's round routes about 50 nets again and keeps 15 ps.
set clock_tree_frozen [expr {[info exists ::env(CLOCK_TREE_FROZEN)] && $::env(CLOCK_TREE_FROZEN)}]
set eco_setup_margin [expr {$clock_tree_frozen ? 15.0 : 40.0}]  ;# ps
set eco_hold_margin 5.0             ;# ps
set eco_slew_margin 10              ;# percent of the Liberty limits
# Sign-off bounds the slew at register clock pins to 60 ps at the typical corner. Where
# the wire sets it, the slow corner reads little more (71.2 against 69.7 ps on route-2).
set clock_pin_slew_ss 55.0          ;# ps at SS
# Sites kept free on both sides of each cell that the round adds or resizes
set new_cell_padding 1
# Each router session stops after iteration 8. On signoff-4's round the router held 28
# to 30 markers from iteration 4 to 16 and then grew to 3,006 by iteration 57, at about
# five minutes an iteration, and a further session on the 49 nets on both sides of the
# markers started again at 28. Markers that are left are cleared by moving the cells
# beside them and routing their nets again, up to three times.
set eco_route_end_iteration 8
set marker_passes 3
set marker_reach 1.5                ;# um from a marker to the cells that move
set marker_padding 2                ;# sites
set slew_buffer BUFx6f_ASAP7_75t_L

# The ECO runs the same round on its own database with the clock tree frozen.
set round_input [expr {[info exists ::env(REPAIR_INPUT)] ? $::env(REPAIR_INPUT) : "5_2_route.odb"}]
set round_output [expr {[info exists ::env(REPAIR_OUTPUT)] ? $::env(REPAIR_OUTPUT) : "5_3_repair.odb"}]
set round_name [expr {[info exists ::env(REPAIR_NAME)] ? $::env(REPAIR_NAME) : "repair"}]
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

# PARASITICS
# Extracted from the routed wires in a session of its own, since extraction drops the
# router's patches from the database it works on, and read once for each corner. The
# constraints are read again afterwards, since the port budgets refer to the mean
# clock arrival.
# The extraction is read over a placement estimate of every net, so that the nets that
# the repair makes or changes get that estimate rather than the wire-load model
# (EST-0027), and the estimate uses M2's RC. The extraction finds the slew misses, but
# the repair places its buffers by its own estimate of the wire: on signoff-4's route,
# with the platform's mean signal RC it left 11 pins over the limit, among them
# place6548/A at 455 ps on a 93 um net of 6.2 kilohm, and with M2's RC it left 3 (a
# trial at commit 1b60392).
proc read_parasitics {spef} {
    global stage_corners
    set_wire_rc -signal -layer M2
    estimate_parasitics -placement
    foreach corner $stage_corners {
        read_spef -corner $corner $spef
    }
}

proc read_extracted {odb spef} {
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $spef
    file delete $spef
    exec openroad -no_init -threads $::env(THREADS) -exit flow/extract.tcl >@ stdout 2>@ stderr
    if {![file exists $spef]} {
        error "extraction of $odb wrote no $spef"
    }
    read_parasitics $spef
    read_func_constraints
}

# CELLS AT THE MARKERS
if {$::env(ROUND_STEP) eq "markers"} {
    set prefix ${round_name}_markers_$::env(MARKER_PASS)
    open_stage $round_output
    set cells_before [cell_state]
    set nets_before [net_state]
    set marked [marker_nets]
    set moved [move_marker_cells $marker_reach $marker_padding]
    lassign [prepare_route $nets_before $prefix [concat $marked [nets_over_cells $cells_before]]] changed_count rerouted
    set summary [format "%s: %d cells moved, %d nets changed, marked or over moved cells, %d to route again" \
        $prefix $moved $changed_count $rerouted]
    set handle [open $report_dir/${round_name}_round.rpt a]
    puts $handle $summary
    close $handle
    puts $summary
    write_db $out_dir/$unrouted
    exit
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
# Sign-off bounds the slew at register clock pins. Where a leaf net's wires leave a
# group of its pins over the bound at SS, the leaf's driver is copied, fed from the same
# net as the driver, and placed at the group's centroid to drive that group. The copy
# stands at the driver's own level of the tree. signoff-4's round put a buffer below
# the leaf instead, which made its five port registers 75 ps later than the mean clock
# arrival against a port skew limit of 58.8 ps. Macro clock pins are left as they are,
# and the ECO leaves the tree as the base built it.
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
        dict lappend slow_pins [get_nets -of_objects $clock_pin] $clock_pin
    }
    set dbu [$block getDbUnitsPerMicron]
    dict for {leaf_net pins} $slow_pins {
        set net_name [get_full_name $leaf_net]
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

        set leaf [sta::sta_to_db_net $leaf_net]
        set driver {}
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "clock net $net_name has no driving cell"
        }
        set driver_inst [$driver getInst]
        set remaining [expr {[llength [$leaf getITerms]] - 1}]
        set copies 0
        foreach group $groups {
            set members [lindex $group 2]
            set x 0
            set y 0
            foreach pin $members {
                lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
                incr x $px
                incr y $py
            }
            set x [expr {$x / [llength $members]}]
            set y [expr {$y / [llength $members]}]
            set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

            # A copy must leave the driver some load. The last group that would take all
            # the loads stays on the driver once other groups have left it, and a group
            # that holds every load of its leaf gets a buffer below the leaf instead.
            if {[llength $members] == $remaining && $copies} {
                puts "clock-pin slew: [llength $members] pins stay on the lightened $net_name"
                continue
            }
            if {[llength $members] == $remaining} {
                insert_buffer -buffer_cell [[$driver_inst getMaster] getName] -net $leaf_net -load_pins $members \
                    -location $location -buffer_name clock_slew_buffer_$index -net_name clock_slew_net_$index
                puts [format "clock-pin slew: all %d pins of %s to a buffer at (%.1f, %.1f)" [llength $members] \
                    $net_name {*}$location]
                incr index
                continue
            }

            set copy [odb::dbInst_create $block [$driver_inst getMaster] clock_slew_buffer_$index]
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            set branch [odb::dbNet_create $block clock_slew_net_$index]
            $branch setSigType CLOCK
            foreach iterm [$driver_inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                set pin [$copy findITerm [[$iterm getMTerm] getName]]
                if {$iterm eq $driver} {
                    $pin connect $branch
                } else {
                    $pin connect $net
                }
            }
            foreach pin $members {
                set iterm [sta::sta_to_db_pin $pin]
                $iterm disconnect
                $iterm connect $branch
            }
            incr remaining -[llength $members]
            incr copies
            puts [format "clock-pin slew: %d pins of %s to a copy of %s at (%.1f, %.1f)" [llength $members] \
                $net_name [$driver_inst getName] {*}$location]
            incr index
        }
    }
}
puts "clock-pin slew copies: $index"

# The repair stops with EST-0104 once the database has been edited under the estimate,
# so the estimate is made again and the extraction read over it.
if {$index} {
    read_parasitics $out_dir/[file rootname $round_output]_in.spef
}

# REPAIR
# Slew and capacitance with the case analysis on the test controls lifted as at
# placement, then setup, then hold.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

# A net that the repair leaves over the slew limit gets a buffer half way from its
# driver to its loads' centroid.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slow_nets {}
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    dict set slow_nets [get_full_name $net] $net
}
set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {net_name net} $slow_nets {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || ![llength $loads]} continue
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] dx dy
    set x 0
    set y 0
    foreach pin $loads {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
        incr x $px
        incr y $py
    }
    set location [list [expr {($dx + $x / [llength $loads]) / 2.0 / $dbu}] [expr {($dy + $y / [llength $loads]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $slew_buffer -net $net -load_pins $loads -location $location \
        -buffer_name slew_buffer_$index -net_name slew_net_$index
    puts [format "slew: %s with %d loads to a buffer at (%.1f, %.1f)" $net_name [llength $loads] {*}$location]
    incr index
}
puts "slew buffers half way: $index"
set_case_analysis 0 $test_controls
# The critical-path Vt swap, the last phase of the setup repair, ended below the best
# slack that the repair had reached: from +13.1 to +2.8 ps in signoff-5, and from +12.5
# to -15.5 ps in signoff-6's first start, where without it the repair ended at +12.5 ps.
repair_timing -setup -setup_margin $eco_setup_margin -skip_crit_vt_swap
repair_timing -hold -hold_margin $eco_hold_margin

legalize_changed $cells_before $new_cell_padding
set changes [cell_changes $cells_before]

# GLOBAL ROUTE
lassign [prepare_route $nets_before $round_name [concat $marked [nets_over_cells $cells_before]]] changed_count rerouted
set summary [format "%s: %d nets changed, marked or over changed cells, %d to route again, cells %d added, %d resized, %d moved, %d removed" \
    $round_name $changed_count $rerouted [dict get $changes added] [dict get $changes resized] [dict get $changes moved] \
    [dict get $changes removed]]
set handle [open $report_dir/${round_name}_round.rpt a]
puts $handle $summary
close $handle
puts $summary
write_db $out_dir/$unrouted
