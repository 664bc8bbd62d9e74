set stage_corners {ss ff}
source flow/open.tcl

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
# The router redraws the changed nets in its first iteration; the later ones work on
# the markers around them and on those that the route stage left.
set eco_route_end_iteration 3

open_stage 5_2_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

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
    read_constraints constraints/flit_packer.func.sdc
}
read_extracted $out_dir/5_2_route.odb $out_dir/5_3_repair_in.spef
report_timing_groups repair_in {ss max ff min ss min}

# NETS BEFORE REPAIR
# A net's signature lists its pins with each cell's master and place.
proc net_state {} {
    set state {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}
set before [net_state]

# Cells that the repair leaves as they are stay locked while it legalizes, so that only
# new and resized cells move and the router redraws only their nets.
set placed_masters {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed_masters [$inst getName] [[$inst getMaster] getName]
    }
}

# REPAIR
# Clock-pin slew first, then slew and capacitance, with the case analysis on the test
# controls lifted as at placement, then setup, then hold. The repair works inside an
# incremental global route, so that new and moved cells get guides.
global_route -start_incremental

# CLOCK-PIN SLEW
# Sign-off bounds the slew at register clock pins. On route-2 the 13 pins over it
# (about 70 ps at both SS and TT, so set by the wire) sat at the keep-out's south-west
# corner, fed from leaf buffers on its east side, and the tree builder's clusters do
# not see the keep-out. Register clock pins over the bound at SS get a buffer of the
# tree's cell at their centroid, fed from their leaf net. Macro clock pins are left as
# they are, since a buffer there would eat into their early offset.
set slow_pins {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $clock_pin]
    if {[get_property $cell ref_name] eq $macro_master} continue
    if {[get_property $clock_pin slew_max] <= $clock_pin_slew_ss} continue
    dict lappend slow_pins [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
}
set index 0
dict for {net_name pins} $slow_pins {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {$x / [llength $pins] / $dbu}]
    set y [expr {$y / [llength $pins] / $dbu}]
    insert_buffer -buffer_cell $clock_buffer -net [get_nets $net_name] -load_pins $pins \
        -location [list $x $y] -buffer_name clock_slew_buffer_$index -net_name clock_slew_net_$index
    puts [format "clock-pin slew: %d pins of %s to a buffer at (%.1f, %.1f)" [llength $pins] $net_name $x $y]
    incr index
}
puts "clock-pin slew buffers: $index"

set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 $test_controls
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

set locked {}
dict for {name master} $placed_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "repair: [llength $locked] cells locked, [expr {[llength [$block getInsts]] - [llength $locked]}] others"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies

# Wires of every net whose pins, or whose cells' masters or places, changed are taken
# off, so that the router connects those nets again from their new guides.
set after [net_state]
set touched {}
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    dict set touched $name [$block findNet $name]
}
puts "repair: [dict size $touched] nets to route again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $report_dir/repair_congestion.rpt

# DETAILED ROUTE
set drc_file $report_dir/repair_drc.rpt
file delete $drc_file
set start [clock seconds]
detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter $eco_route_end_iteration
set markers 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
    set markers [$category getMarkerCount]
}
if {[file exists $drc_file]} {
    set handle [open $drc_file]
    set markers [expr {max($markers, [regexp -all -line {^violation type:} [read $handle]])}]
    close $handle
}
set handle [open $report_dir/repair_markers.txt w]
puts $handle "markers $markers"
close $handle
puts "repair route: [expr {[clock seconds] - $start}] s, $markers markers"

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
set antenna_nets [check_antennas -report_file $report_dir/repair_antennas.rpt]
if {$antenna_nets} {
    error "$antenna_nets nets break antenna rules"
}

# TIMING AFTER REPAIR
write_db $out_dir/5_3_repair.odb
read_extracted $out_dir/5_3_repair.odb $out_dir/5_3_repair.spef
report_timing_groups repair {ss max ff min ss min}
