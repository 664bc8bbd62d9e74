set failures 0

proc item {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# A check that cannot read its input fails.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        item $name 0 "cannot read: $message"
    }
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[microns [$box xMin]] < $x1 && $x0 < [microns [$box xMax]] &&
                  [microns [$box yMin]] < $y1 && $y0 < [microns [$box yMax]]}]
}

if {![info exists ::env(FLOORPLAN_DB)] || ![file readable $::env(FLOORPLAN_DB)]} {
    puts "FAIL database: cannot read '[expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : ""}]'"
    exit 1
}
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# UTILIZATION
check utilization {
    set used 0.0
    set plain_flops 0
    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[string match DFFHQN* [$master getName]]} { incr plain_flops }
        if {[string match SDFH* [$master getName]]} { incr scan_flops }
    }
    set percent [expr {100.0 * $used / ($core_width * $core_height)}]
    item utilization [expr {abs($percent - 46.0) <= 2.0}] [format "%.1f%% of the core (46 +/- 2)" $percent]
    item scan_swap [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops plain DFFHQN"
}

# OUTLINE
check outline {
    set ratio [expr {$core_width / $core_height}]
    item outline [expr {abs($ratio - 1.3) <= 0.1}] \
        [format "core %.2f x %.2f um, ratio %.3f (1.3 +/- 0.1)" $core_width $core_height $ratio]
}

# KEEP-OUT
# 24 x 24 um, west side at 55% of the core width, north side a third of the core
# height below the north edge. One row or site of snapping is allowed.
check keepout {
    set x0 [expr {$core_x0 + 0.55 * $core_width}]
    set y1 [expr {$core_y1 - $core_height / 3.0}]
    set x1 [expr {$x0 + 24.0}]
    set y0 [expr {$y1 - 24.0}]
    set slack 0.3

    set intruders {}
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] [expr {$x0 + $slack}] [expr {$y0 + $slack}] [expr {$x1 - $slack}] [expr {$y1 - $slack}]]} {
            lappend intruders [$inst getName]
        }
    }
    item keepout_cells [expr {![llength $intruders]}] \
        [format "%d instances in (%.2f %.2f) - (%.2f %.2f)%s" [llength $intruders] $x0 $y0 $x1 $y1 \
            [expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]]

    set hard 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 &&
            [microns [$box xMin]] <= $x0 + $slack && [microns [$box xMax]] >= $x1 - $slack &&
            [microns [$box yMin]] <= $y0 + $slack && [microns [$box yMax]] >= $y1 - $slack} {
            set hard 1
        }
    }
    item keepout_placement_blockage $hard "hard placement blockage over the keep-out"

    set missing {}
    foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer_name &&
                [microns [$box xMin]] <= $x0 + $slack && [microns [$box xMax]] >= $x1 - $slack &&
                [microns [$box yMin]] <= $y0 + $slack && [microns [$box yMax]] >= $y1 - $slack} {
                set covered 1
            }
        }
        if {!$covered} { lappend missing $layer_name }
    }
    item keepout_routing [expr {![llength $missing]}] \
        [expr {[llength $missing] ? "no routing obstruction on $missing" : "routing obstructions on M1 to M7"}]
}

# PINS
# Edge and span for each interface, as fractions of the core along that edge.
proc pin_side {bterm} {
    global dbu
    set die [[ord::get_db_block] getDieArea]
    set pins [$bterm getBPins]
    if {![llength $pins]} { return [list none 0] }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} { return [list west [microns $y]] }
    if {[$box xMax] >= [$die xMax]} { return [list east [microns $y]] }
    if {[$box yMin] <= [$die yMin]} { return [list south [microns $x]] }
    if {[$box yMax] >= [$die yMax]} { return [list north [microns $x]] }
    return [list inside 0]
}

set south_row_end 0.0
set north_row_end 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set east [microns [[$inst getBBox] xMax]]
    if {[string match *data_buffer* [$inst getName]]} { set south_row_end [expr {max($south_row_end, $east)}] }
    if {[string match *header_queue* [$inst getName]]} { set north_row_end [expr {max($north_row_end, $east)}] }
}
set quarter_y [expr {$core_y0 + 0.75 * $core_height}]
set pin_groups [list \
    fabric_data    {fabric_data*}                       west  $core_y0        $quarter_y \
    fabric_header  {fabric_header*}                     west  $quarter_y      $core_y1 \
    sector         {sector_*}                           east  $core_y0        $quarter_y \
    credit_return  {credit_return*}                     north $north_row_end  $core_x1 \
    south_controls {clk rst_n scan_* test_mode ring_*}  south $south_row_end  $core_x1]

foreach {group patterns edge from to} $pin_groups {
    check pins_$group {
        set count 0
        set strays {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set member 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set member 1 }
            }
            if {!$member} continue
            incr count
            lassign [pin_side $bterm] side along
            if {$side ne $edge || $along < $from - 0.5 || $along > $to + 0.5} {
                lappend strays "$name ($side [format %.1f $along])"
            }
        }
        item pins_$group [expr {$count > 0 && ![llength $strays]}] \
            [format "%d pins on the %s edge from %.1f to %.1f um%s" $count $edge $from $to \
                [expr {[llength $strays] ? ", [llength $strays] outside, first [lindex $strays 0]" : ""}]]
    }
}

check pins_east_free {
    set intruders {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        lassign [pin_side $bterm] side along
        if {$side eq "east" && $along > $quarter_y} { lappend intruders [$bterm getName] }
    }
    item pins_east_free [expr {![llength $intruders]}] \
        "[llength $intruders] pins in the northern quarter of the east edge"
}

# MACROS
# Each row holds eight macros flush with its core edge, alternating MY and R0 from
# west to east, so that each pair faces across its pin channel.
foreach {row pattern edge} {north *header_queue* north south *data_buffer* south} {
    check macros_$row {
        set placed {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
                lappend placed [list [microns [[$inst getBBox] xMin]] $inst]
            }
        }
        set faults {}
        if {[llength $placed] != 8} { lappend faults "[llength $placed] macros" }
        set index 0
        foreach entry [lsort -real -index 0 $placed] {
            set inst [lindex $entry 1]
            set box [$inst getBBox]
            set expected [expr {$index % 2 ? "R0" : "MY"}]
            if {[$inst getOrient] ne $expected} {
                lappend faults "[$inst getName] is [$inst getOrient], not $expected"
            }
            set gap [expr {$edge eq "north" ? $core_y1 - [microns [$box yMax]] : [microns [$box yMin]] - $core_y0}]
            if {$gap > 0.3 || $gap < 0} {
                lappend faults [format "%s is %.2f um off the %s edge" [$inst getName] $gap $edge]
            }
            incr index
        }
        item macros_$row [expr {![llength $faults]}] \
            [expr {[llength $faults] ? [lindex $faults 0] : "8 macros, MY and R0 in turn, flush with the $edge edge"}]
    }
}

# SCAN CHAINS
# Each chain is followed from scan_in[i] through SI and QN to scan_out[i], through
# any buffers that repair inserted.
proc loads_through_buffers {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] { lappend found [list port [$bterm getName]] }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB)} $master_name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $found
}

check scan_chains {
    set complete 0
    set lengths {}
    set total 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr total }
    }
    set stitched 0
    for {set index 0} {$index < 16} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL"} { error "no port scan_in\[$index\]" }
        set net [$bterm getNet]
        set length 0
        set ended 0
        while {$net ne "NULL" && $length <= $total} {
            set next NULL
            foreach load [loads_through_buffers $net] {
                lassign $load kind object
                if {$kind eq "port" && $object eq "scan_out\[$index\]"} { set ended 1 }
                if {$kind eq "flop"} { set next $object }
            }
            if {$ended || $next eq "NULL"} break
            incr length
            set net [[$next findITerm QN] getNet]
        }
        lappend lengths $length
        incr stitched $length
        if {$ended && $length > 0} { incr complete }
    }
    item scan_chains [expr {$complete == 16 && $stitched == $total}] \
        "$complete of 16 chains complete, $stitched of $total scan flops stitched, lengths $lengths"
}

# ROUTING LAYERS
check routing_layers {
    source flow/settings.tcl
    item routing_layers [expr {$max_routing_layer eq "M7"}] "flow routes signals up to $max_routing_layer (M7)"
    set top_level [[$tech findLayer M7] getRoutingLevel]
    set high {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
            }
        }
    }
    item signal_pins_layers [expr {![llength $high]}] "[llength $high] signal pins above M7"
}

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
