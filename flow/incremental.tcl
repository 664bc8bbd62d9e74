# CHANGES TO A ROUTED DATABASE
# Shared by the repair round and the ECO. A round records the cells and nets, makes
# its changes, legalizes with every unchanged cell locked, and routes again only the
# nets whose pins changed or moved.

# Standard cells with master, place and orientation, fill left out
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        dict set state [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# A net's signature lists its pins with each cell's master and place, and the shapes
# of its ports.
proc net_state {} {
    set state {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pins [list [$bterm getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

# Cells added, resized and moved since a cell state was taken
proc cell_changes {before} {
    set counts {added 0 resized 0 moved 0 removed 0}
    set after [cell_state]
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            dict incr counts added
            continue
        }
        set old [dict get $before $name]
        if {[lindex $state 0] ne [lindex $old 0]} {
            dict incr counts resized
        }
        if {[lrange $state 1 end] ne [lrange $old 1 end]} {
            dict incr counts moved
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            dict incr counts removed
        }
    }
    return $counts
}

proc changed_nets {before} {
    set block [ord::get_db_block]
    set nets {}
    dict for {name state} [net_state] {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        set net [$block findNet $name]
        if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend nets $net
    }
    return $nets
}

# Clock nets and the cells that drive them are marked so that no repair adds, moves
# or resizes anything on the tree.
proc freeze_clock_tree {} {
    set nets 0
    set cells 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        $net setDoNotTouch 1
        incr nets
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setDoNotTouch 1
                incr cells
            }
        }
    }
    puts "clock tree frozen: $nets nets, $cells driving cells"
}

# LEGALIZATION
# Cells that were placed before the change and kept their master are locked, so that
# only new and resized cells move, and are placed again afterwards. The cells that
# move get free sites on both sides. On signoff-4's repair round, buffers legalized
# into the shifter's gaps without them left 24 shorts at their own pins on M2 and M3
# that the router could not clear.
proc legalize_changed {before {padding 0}} {
    set block [ord::get_db_block]
    set locked {}
    set movable {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $before $name] && [[$inst getMaster] getName] eq [lindex [dict get $before $name] 0]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            lappend movable $name
        }
    }
    puts "legalization: [llength $locked] cells locked, [llength $movable] to place"
    if {$padding > 0 && [llength $movable]} {
        set_placement_padding -instances [get_cells $movable] -left $padding -right $padding
    }
    detailed_placement
    if {$padding > 0 && [llength $movable]} {
        set_placement_padding -instances [get_cells $movable] -left 0 -right 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    check_supplies
}

# ROUTING
proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend nets $net
    }
    return $nets
}

proc unwired_nets {} {
    set names {}
    foreach net [signal_nets] {
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Markers are counted both in the router's report and in the database, because a
# clean run may leave either one out.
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

# Markers that a router session left, from the last line of its round report
proc routed_markers {report} {
    set handle [open $report]
    set lines [regexp -all -inline -line {route: \d+ nets, (\d+) markers} [read $handle]]
    close $handle
    if {![llength $lines]} {
        error "$report holds no router summary"
    }
    return [lindex $lines end]
}

# GUIDES ROUND THE KEEP-OUT
# The global router, opened incrementally in a session of its own, draws nets straight
# through the keep-out's obstruction. On route-5's repair round it took net4365 across it
# on M4 again, even with every other net's guides cleared, and the detailed router cannot
# leave its guides (route-5 ended with its markers there). Every guide that reaches into
# the keep-out is therefore cut, clear of its edge by the spacing margin (in database
# units), and the net gets a ring of guides just outside it on every signal layer, which
# joins the cut ends. A guide that only straddled the edge was kept at first, and the
# router then drew a wire end too close to the edge (signoff-5, signoff-7).
set keepout_guide_margin 200

proc keepout_box {} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
            return [$blockage getBBox]
        }
    }
    error "no keep-out blockage in the database"
}

proc guide_record {guide} {
    return [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
}

proc make_guide {net layer via_layer x0 y0 x1 y1 congested jumper connected} {
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
}

proc detour_keepout_guides {nets} {
    global min_routing_layer max_routing_layer
    set keepout [keepout_box]
    set kx0 [$keepout xMin]
    set ky0 [$keepout yMin]
    set kx1 [$keepout xMax]
    set ky1 [$keepout yMax]
    set tech [[ord::get_db] getTech]
    set layers {}
    set found 0
    foreach layer [$tech getLayers] {
        if {[$layer getName] eq $min_routing_layer} { set found 1 }
        if {$found && [$layer getType] eq "ROUTING"} { lappend layers $layer }
        if {[$layer getName] eq $max_routing_layer} break
    }
    set detoured 0
    foreach net $nets {
        set kept {}
        set cut {}
        set gcell 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set size [expr {min([$box dx], [$box dy])}]
            set overlap_x [expr {min([$box xMax], $kx1) - max([$box xMin], $kx0)}]
            set overlap_y [expr {min([$box yMax], $ky1) - max([$box yMin], $ky0)}]
            if {$overlap_x > 0 && $overlap_y > 0} {
                lappend cut [guide_record $guide]
                set gcell [expr {max($gcell, $size)}]
            } else {
                lappend kept [guide_record $guide]
            }
        }
        if {![llength $cut]} continue
        $net clearGuides
        foreach record $kept {
            lassign $record layer via_layer box congested jumper connected
            make_guide $net $layer $via_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $congested $jumper $connected
        }

        # Parts of each cut guide clear of the keep-out
        set margin $::keepout_guide_margin
        set ex0 [expr {$kx0 - $margin}]
        set ey0 [expr {$ky0 - $margin}]
        set ex1 [expr {$kx1 + $margin}]
        set ey1 [expr {$ky1 + $margin}]
        foreach record $cut {
            lassign $record layer via_layer box congested jumper connected
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            set pieces {}
            if {$x0 < $ex0} { lappend pieces [list $x0 $y0 $ex0 $y1] }
            if {$x1 > $ex1} { lappend pieces [list $ex1 $y0 $x1 $y1] }
            set middle_x0 [expr {max($x0, $ex0)}]
            set middle_x1 [expr {min($x1, $ex1)}]
            if {$y0 < $ey0 && $middle_x1 > $middle_x0} { lappend pieces [list $middle_x0 $y0 $middle_x1 $ey0] }
            if {$y1 > $ey1 && $middle_x1 > $middle_x0} { lappend pieces [list $middle_x0 $ey1 $middle_x1 $y1] }
            foreach piece $pieces {
                make_guide $net $layer $via_layer {*}$piece $congested $jumper $connected
            }
        }

        # Ring, two gcells wide, on every signal layer
        set width [expr {2 * $gcell}]
        for {set index 0} {$index < [llength $layers]} {incr index} {
            set layer [lindex $layers $index]
            set via_layer [lindex $layers [expr {min($index + 1, [llength $layers] - 1)}]]
            foreach box [list \
                    [list [expr {$kx0 - $width}] $ky1 [expr {$kx1 + $width}] [expr {$ky1 + $width}]] \
                    [list [expr {$kx0 - $width}] [expr {$ky0 - $width}] [expr {$kx1 + $width}] $ky0] \
                    [list [expr {$kx0 - $width}] [expr {$ky0 - $width}] $kx0 [expr {$ky1 + $width}]] \
                    [list $kx1 [expr {$ky0 - $width}] [expr {$kx1 + $width}] [expr {$ky1 + $width}]]] {
                make_guide $net $layer $via_layer {*}$box 0 0 0
            }
        }
        incr detoured
    }
    return $detoured
}

# GLOBAL ROUTE OF CHANGED NETS
# The incremental global route reroutes the nets that change while it is open, and
# takes off their wires. Opened around the repair, it also took every net that the
# repair tried and restored (2,369 unchanged nets on route-3, against 219 changed), so
# it is opened after the repair. Each changed net is then marked by connecting one of
# its pins again. A net made by the repair is unknown to the global router and gets no
# guides that way, so it is made again inside the incremental route.
proc global_route_nets {nets before prefix} {
    global report_dir
    set block [ord::get_db_block]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -start_incremental
    set routed {}
    foreach net $nets {
        set name [$net getName]
        if {[dict exists $before $name]} {
            set iterm [lindex [$net getITerms] 0]
            $iterm disconnect
            $iterm connect $net
        } else {
            set fresh [odb::dbNet_create $block ${name}_fresh]
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $fresh
            }
            odb::dbNet_destroy $net
            $fresh rename $name
            set net $fresh
        }
        lappend routed $net
    }
    global_route -end_incremental -congestion_report_file $report_dir/${prefix}_congestion.rpt

    # The global router may also reroute unchanged nets to clear congestion, and takes
    # their wires too, so every net without wires is routed again.
    set changed {}
    foreach net $routed {
        dict set changed [$net getName] 1
        if {[$net getWire] ne "NULL"} {
            error "changed net [$net getName] kept its wires through the global route"
        }
    }
    set others {}
    foreach name [unwired_nets] {
        if {![dict exists $changed $name]} {
            lappend others $name
            lappend routed [$block findNet $name]
        }
    }
    foreach net $routed {
        if {![llength [$net getGuides]]} {
            error "the global route gave [$net getName] no guides"
        }
    }
    puts "$prefix: guides of [detour_keepout_guides $routed] nets taken round the keep-out"
    puts "$prefix: [dict size $changed] changed nets and [llength $others] more without wires after the global route"
    if {[llength $others]} {
        puts "$prefix: also rerouted [join [lrange $others 0 19] { }]"
    }
    return $routed
}

# Nets named in the router's markers of the database. The router cannot leave its
# guides, so a net that the global route took through the keep-out keeps its marker
# to the end (route-5), and only a new global route can take it round.
proc marker_nets {} {
    set block [ord::get_db_block]
    set category [$block findMarkerCategory DRC]
    set names {}
    if {$category eq "NULL"} {
        return {}
    }
    set pending [list $category]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lappend pending {*}[$current getMarkerCategories]
        foreach marker [$current getMarkers] {
            regsub {^Layer: \S+ } [$marker getName] {} sources
            foreach source [split $sources ,] {
                set name [string trim $source]
                if {$name eq "obstruction" || $name eq ""} continue
                set net [$block findNet $name]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
                dict set names $name 1
            }
        }
    }
    return [lmap name [dict keys $names] {$block findNet $name}]
}

# CELLS AT THE ROUTER'S MARKERS
# Cells on a marker's nets within reach of the marker are moved apart, with the rest
# locked, so that a new global route and router session see new pin access. Cells on
# clock nets stay where they are. In a trial on signoff-4's repair round, 60 cells moved
# this way took the router from 28 markers to 11.
proc marker_boxes {} {
    set block [ord::get_db_block]
    set category [$block findMarkerCategory DRC]
    set boxes {}
    if {$category eq "NULL"} {
        return {}
    }
    set pending [list $category]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lappend pending {*}[$current getMarkerCategories]
        foreach marker [$current getMarkers] {
            lappend boxes [$marker getBBox]
        }
    }
    return $boxes
}

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc move_marker_cells {reach padding} {
    set block [ord::get_db_block]
    set margin [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set boxes [marker_boxes]
    set movers {}
    foreach net [marker_nets] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || [on_clock_net $inst]} continue
            set cell [$inst getBBox]
            foreach box $boxes {
                if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin &&
                    [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} {
                    dict set movers [$inst getName] [$inst getLocation]
                    break
                }
            }
        }
    }
    puts "markers: [llength $boxes], cells within $reach um on their nets: [dict size $movers]"
    if {![dict size $movers]} {
        return 0
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movers [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set cells [get_cells [dict keys $movers]]
    set_placement_padding -instances $cells -left $padding -right $padding
    detailed_placement
    set_placement_padding -instances $cells -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    check_supplies

    set moved 0
    dict for {name location} $movers {
        if {[[$block findInst $name] getLocation] ne $location} {
            incr moved
        }
    }
    return $moved
}

# NETS OVER CHANGED CELLS
# A cell placed or moved under another net's M1 or M2 wire can only reach its pins
# across that wire, and a router session that routes only the changed nets cannot move
# the wire. On the repair round of signoff-4's route (repair-6), 30 of the 34 markers
# that its router left were M2 shorts between a net that it routed and one that it left
# alone, most at the pins of the cells that it added. The nets whose M1 or M2 shapes, or
# vias on M1 or M2, cross a new, resized or moved cell are therefore routed again as well.
# Clock nets are left, since their wires set the tree's timing.
proc nets_over_cells {before} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {2 * $dbu}]
    set margin [expr {$dbu / 20}]
    set bins {}
    set cells 0
    dict for {name state} [cell_state] {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        set box [[$block findInst $name] getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                dict lappend bins $bx,$by [list $x0 $y0 $x1 $y1]
            }
        }
        incr cells
    }

    set low_layers {M1 M2}
    set found {}
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net [signal_nets] {
        if {[$net getSigType] eq "CLOCK"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set iterator [odb::new_dbWirePathItr]
        $iterator begin $wire
        set hit 0
        while {!$hit && [$iterator getNextPath $path]} {
            while {!$hit && [$iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    if {[[$via getBottomLayer] getName] ni $low_layers} continue
                } elseif {[[$shape getTechLayer] getName] ni $low_layers} {
                    continue
                }
                set sx0 [$shape xMin]
                set sy0 [$shape yMin]
                set sx1 [$shape xMax]
                set sy1 [$shape yMax]
                for {set bx [expr {$sx0 / $bin}]} {!$hit && $bx <= $sx1 / $bin} {incr bx} {
                    for {set by [expr {$sy0 / $bin}]} {!$hit && $by <= $sy1 / $bin} {incr by} {
                        if {![dict exists $bins $bx,$by]} continue
                        foreach box [dict get $bins $bx,$by] {
                            lassign $box x0 y0 x1 y1
                            if {$sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1} {
                                set hit 1
                                break
                            }
                        }
                    }
                }
            }
        }
        odb::delete_dbWirePathItr $iterator
        if {$hit} {
            lappend found $net
        }
    }
    puts "nets over changed cells: [llength $found] nets cross $cells new, resized or moved cells"
    return $found
}

proc marker_list {} {
    set category [[ord::get_db_block] findMarkerCategory DRC]
    if {$category eq "NULL"} {
        return {}
    }
    set markers {}
    set pending [list $category]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lappend pending {*}[$current getMarkerCategories]
        lappend markers {*}[$current getMarkers]
    }
    return $markers
}

# The changed nets, and the nets of the router's markers, are routed globally and
# listed for the router's session.
proc prepare_route {before prefix {extra {}}} {
    global report_dir
    set changed [changed_nets $before]
    set names {}
    foreach net $changed {
        dict set names [$net getName] 1
    }
    foreach net $extra {
        if {![dict exists $names [$net getName]]} {
            dict set names [$net getName] 1
            lappend changed $net
        }
    }
    set nets [global_route_nets $changed $before $prefix]
    set handle [open $report_dir/${prefix}_nets.txt w]
    foreach net $nets {
        puts $handle [$net getName]
    }
    close $handle
    return [list [llength $changed] [llength $nets]]
}

# ROUTER SESSION
# An incremental route can stop at a pin that has lost its access points to new
# neighbours (DRT-1231, on route-5's repair round at a register's SE pin), on a net
# that the round did not touch. That net's wires are then taken off too, and the
# router's session starts again.
proc run_reroute {prefix} {
    set log $::env(FLOW_DIR)/logs/${prefix}_reroute.log
    file mkdir [file dirname $log]
    set pins {}
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        set ::env(REROUTE_EXTRA_PINS) $pins
        set failed [catch {exec openroad -no_init -threads $::env(THREADS) -exit flow/reroute.tcl >& $log} message]
        set handle [open $log]
        set text [read $handle]
        close $handle
        puts $text
        if {!$failed} return
        set new {}
        foreach {match pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
            if {$pin ni $pins} {
                lappend new $pin
            }
        }
        if {![llength $new]} {
            error "the router's session of $prefix failed: $message"
        }
        lappend pins {*}$new
        puts "$prefix: the router stopped at [llength $new] pins without access, whose nets are routed again: [join $new { }]"
    }
    error "the router's session of $prefix failed $attempt times"
}
