set stage_corners {ss ff}
source flow/open.tcl

# SETTINGS
# SLVT buffers keep the tree near 340 ps of insertion at SS, where LVT gives about 390.
set clock_buffer BUFx12f_ASAP7_75t_SL
set clock_root_buffer BUFx16f_ASAP7_75t_SL
# At 20 registers and 30 um the register tree of clk came out with 209 leaves at
# depths of 5 and 6 buffers, and one buffer of its last level drove 27 leaves at a
# slew of 75 ps at SS. At 30 and 40 um it has 138 leaves, all at depth 6.
set clock_cluster_size 30
set clock_cluster_diameter 40.0     ;# um
set gate_cluster_size 8             ;# clock gates, which the tree builder clusters as macros
set gate_cluster_diameter 20.0      ;# um
set macro_gate_cell ICGx4_ASAP7_75t_SL
set bank_gate_cell ICGx1_ASAP7_75t_L  ;# as synthesis leaves it, sized to the macro gate cell
set macro_offset_slow 90.0          ;# ps at SS, where the tree sets the lead (80 gave 53 ps at FF before routing, 42 after)
set macro_offset_floor 70.0         ;# ps at SS, the least a pair may keep with no earlier tap (north_0 keeps 70.9 on the root)
# Hold is repaired here on the placement estimate. The routed clock wires later move
# arrivals by up to about 48 ps, but a margin of 35 ps here asked for over 18,000
# buffers and stopped at the resizer's buffer limit (RSZ-0060), so the rest is left
# to the global-route stage.
set tree_hold_margin 10.0           ;# ps
open_stage 3_2_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The platform estimates every clock wire at 51 ohm/um. The tree is routed on M5 to
# M7, so it is estimated with M5 (19 ohm/um).
set_wire_rc -clock -layer $clock_min_layer
set_routing_layers -clock $clock_min_layer-$clock_max_layer

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# MACRO CLOCK PINS
# Each macro clock comes through a clock gate of its own in the SRAM wrapper. The
# gate's clock input is taken off before the tree is built, so that the tree does
# not balance it with the registers, and is hung on an earlier tap afterwards. A
# macro pin fed straight from the tree would be taken off itself.
set early_sinks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set macro_pin [$inst findITerm $pin]
        set net [$macro_pin getNet]
        if {$net eq "NULL"} {
            error "macro clock pin [$inst getName]/$pin is unconnected"
        }
        set driver [driver_of $net]
        set sink $macro_pin
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] &&
            [llength [loads_of $net]] == 1} {
            set sink [[$driver getInst] findITerm CLK]
        }
        lappend early_sinks [list $sink [$inst getName] $pin]
        $sink disconnect
    }
}
puts "macro clock pins: [llength $early_sinks] taken off the tree"

# The wrapper's ICGx1 takes about 65 ps at FF to drive a macro clock pin (25 fF),
# most of the lead that the macro needs, so these gates are sized up.
set gate_master [[ord::get_db] findMaster $macro_gate_cell]
foreach entry $early_sinks {
    set gate [[lindex $entry 0] getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
        $gate swapMaster $gate_master
    }
}

# CLOCK GATES
# The gates of the register banks come from synthesis as ICGx1 in LVT, the slowest
# stage on every gated path (about 28 ps at SS into a tree buffer). The gated
# branches set the insertion delay, since the register tree is delayed to match
# them, so these gates are sized up as well.
set gate_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_gate_cell} {
        $inst swapMaster $gate_master
        incr gate_count
    }
}
puts "bank clock gates sized up: $gate_count"

# TREE
# Dummy loads are left out, because they balance by adding cells that drive nothing.
# The tree's own rule is left off too, since the trunks get the rule below.
set start [clock seconds]
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -macro_clustering_size $gate_cluster_size -macro_clustering_max_diameter $gate_cluster_diameter \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load
puts "clock tree: [expr {[clock seconds] - $start}] s"

# LEAF SPLIT
# The tree builder's clusters neither see the keep-out nor keep to their diameter.
# On route-3 one leaf net ran round the keep-out from a buffer on its east side to
# twelve registers at its south-west corner, at 88.6 ps of slew at TT against 60. On
# cts-8 a leaf of the shifter's gated clock held 30 registers from x 60 to 201 um,
# whose farthest clock pin came to 437 ps of slew and 146 ps of wire delay at SS on
# route-5, the launch of the worst setup path. Sinks on the far side of the keep-out
# from their leaf buffer, and leaves wider than the split limit, are therefore
# divided by place. The group nearest the buffer stays on it, and each other group
# gets a copy of the buffer at its centroid, fed from the same net, so every sink
# keeps its level in the tree.
set leaf_split_limit [expr {1.5 * $clock_cluster_diameter}]  ;# um, half perimeter of the sinks

set keepout ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        set keepout [$blockage getBBox]
    }
}
if {$keepout eq ""} {
    error "no keep-out blockage in the database"
}

proc keepout_side {x y} {
    global keepout
    if {$x < [$keepout xMin]} { return west }
    if {$x > [$keepout xMax]} { return east }
    if {$y < [$keepout yMin]} { return south }
    if {$y > [$keepout yMax]} { return north }
    return inside
}

proc sink_location {sink} {
    return [[$sink getInst] getLocation]
}

proc half_perimeter {sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [sink_location $sink] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Halves at the median along the longer side until each group is within the limit
proc split_by_place {sinks limit} {
    lassign [half_perimeter $sinks] width height
    if {[llength $sinks] < 2 || $width + $height <= $limit} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [sink_location $a] $axis] - [lindex [sink_location $b] $axis]}
    }} $axis] $sinks]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$middle - 1}]] $limit] \
        [split_by_place [lrange $sorted $middle end] $limit]]
}

proc centroid {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        lassign [sink_location $sink] sx sy
        incr x $sx
        incr y $sy
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

set opposite {west east east west south north north south inside none}
set limit_dbu [expr {round($leaf_split_limit * $dbu)}]
set copies 0
set split_leaves 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set leaf 1
    foreach sink $sinks {
        if {[is_buffer [$sink getInst]]} { set leaf 0 }
    }
    if {!$leaf} continue
    set buffer [$driver getInst]
    lassign [$buffer getLocation] bx by
    set far_side [dict get $opposite [keepout_side $bx $by]]
    set near {}
    set far {}
    foreach sink $sinks {
        lassign [sink_location $sink] sx sy
        if {[keepout_side $sx $sy] eq $far_side} {
            lappend far $sink
        } else {
            lappend near $sink
        }
    }
    set groups {}
    if {[llength $near]} {
        set groups [split_by_place $near $limit_dbu]
    }
    set near_groups [llength $groups]
    if {[llength $far]} {
        lappend groups {*}[split_by_place $far $limit_dbu]
    }
    if {[llength $groups] < 2} continue

    # The buffer keeps the nearest group on its own side of the keep-out
    set kept 0
    set best 1e18
    for {set index 0} {$index < $near_groups} {incr index} {
        lassign [centroid [lindex $groups $index]] gx gy
        set distance [expr {abs($gx - $bx) + abs($gy - $by)}]
        if {$distance < $best} {
            set best $distance
            set kept $index
        }
    }
    for {set index 0} {$index < [llength $groups]} {incr index} {
        if {$index == $kept} continue
        set group [lindex $groups $index]
        set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split_$index"]
        set copy_net [odb::dbNet_create $block "[$net getName]_split_$index"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$buffer findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        foreach sink $group {
            $sink disconnect
            $sink connect $copy_net
        }
        $copy setLocation {*}[centroid $group]
        $copy setPlacementStatus PLACED
        incr copies
    }
    lassign [half_perimeter $sinks] width height
    puts [format "leaf %s: %d sinks over %.1f um split into %d groups" [$net getName] [llength $sinks] \
        [expr {double($width + $height) / $dbu}] [llength $groups]]
    incr split_leaves
}
puts "leaf nets split: $split_leaves, with $copies buffer copies"
global_connect
pad_datapath detail
detailed_placement

# TREE BUFFERS
# Found from each clock port through buffers and clock gates. The trunks are the
# nets ahead of any gate that drive buffers. The small trees behind the gates stay
# on default rules, since doubling their nets as well (505 nets in all) left the
# global route congested. The buffers of clk ahead of any gate are the taps that a
# macro can take.
set clock_buffers {}
set trunk_nets {}
set core_buffers {}
foreach port {clk ring_clk} {
    set pending [list [list [[$block findBTerm $port] getNet] 1]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net ungated
        set trunk 0
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[is_buffer $inst]} {
                set trunk 1
                dict set clock_buffers [$inst getName] $port
                if {$port eq "clk" && $ungated} {
                    lappend core_buffers $inst
                }
                lappend pending [list [[$inst findITerm Y] getNet] $ungated]
            } elseif {[string match ICG* $master_name]} {
                lappend pending [list [[$inst findITerm GCLK] getNet] 0]
            }
        }
        if {$trunk && $ungated} {
            lappend trunk_nets $net
        }
    }
}

# CLOCK TAPS FOR THE MACROS
# The sinks of each macro pair (the clock gates in its channel) share a buffer of
# their own, fed from a nearby tree buffer of clk that arrives early enough for
# every macro pin of the pair to lead, by the offset, the registers that launch into
# that macro. Where the lead then falls short, the rounds below move the pair to a
# buffer earlier by the shortfall. A tap net drives only a tap buffer beside its
# driver, which then drives the long wires to the pairs. Hung on the tree directly,
# those wires slowed the register branch by about 40 ps. The port's own net is
# never a tap, since its long wire from a weak pin driver is slower than the first
# buffers.
# The lead is set at SS, because with both corners loaded the fast corner's early
# arrivals read it about 20 ps shorter than a session with FF alone. A lead at SS
# is about 1.5 times the one at FF.
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc late_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

proc launch_pins {macro pin} {
    set prefix [string index $pin 0]
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input && name != $pin"]
    set related {}
    foreach input $inputs {
        if {[string index [get_property $input name] 0] eq $prefix} { lappend related $input }
    }
    set clock_pins {}
    foreach start [get_fanin -to $related -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} { lappend clock_pins $start }
    }
    if {![llength $clock_pins]} {
        error "no register launches into $macro/$pin"
    }
    return $clock_pins
}

proc launch_arrival {pins} {
    return [tcl::mathfunc::min {*}[lmap pin $pins {late_arrival $pin}]]
}

# Pairs, from the macro order along each row
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set row_members {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set row [expr {[lindex [centre_of $inst] 1] > $core_middle ? "north" : "south"}]
    dict lappend row_members $row [list [lindex [centre_of $inst] 0] [$inst getName]]
}
set pair_of {}
dict for {row members} $row_members {
    set rank 0
    foreach member [lsort -integer -index 0 $members] {
        dict set pair_of [lindex $member 1] ${row}_[expr {$rank / 2}]
        incr rank
    }
}
set groups {}
foreach entry $early_sinks {
    dict lappend groups [dict get $pair_of [lindex $entry 1]] $entry
}

set ::clock_tree_built 1
read_constraints constraints/flit_packer.func.sdc
estimate_parasitics -placement

# The tree buffer whose arrival at a point, with the Elmore delay of an M5 wire to
# it (19.3 ohm/um and 0.17 fF/um, so 1.66e-3 ps/um2), is no later than the time
# allowed, and which leads it by the least with the shortest wire (a micron counts
# as 0.2 ps). Failing that, the one that gets there first. Returns the buffer's net
# and its estimated arrival.
proc choose_tap {x y allowed} {
    global core_buffers dbu
    set chosen ""
    set best 1e18
    set first ""
    set first_arrival 1e18
    foreach buffer $core_buffers {
        lassign [centre_of $buffer] bx by
        set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
        set arrival [expr {[late_arrival [get_pins [$buffer getName]/Y]] + 1.66e-3 * $distance * $distance}]
        set cost [expr {$allowed - $arrival + 0.2 * $distance}]
        if {$arrival <= $allowed && $cost < $best} {
            set best $cost
            set chosen [list $buffer $arrival]
        }
        if {$arrival < $first_arrival} {
            set first_arrival $arrival
            set first [list $buffer $first_arrival]
        }
    }
    if {$chosen eq ""} {
        set chosen $first
    }
    lassign $chosen buffer arrival
    return [list [[$buffer findITerm Y] getNet] $arrival]
}

# Each pair gets a tap buffer of its own on the tree net, made on first use. A tap
# buffer shared by several pairs drives several long wires and slows each of them.
# The tap's net needs a name of its own, since a net named like its driver's instance
# is read wrongly from SPEF (STA-1652 on each of its nodes).
proc tap_output {net group} {
    global block buffer_master tap_buffers
    set key [$net getName]/$group
    if {![dict exists $tap_buffers $key]} {
        set index [dict size $tap_buffers]
        set buffer [odb::dbInst_create $block $buffer_master macro_clock_tap_$index]
        $buffer setLocation {*}[[[driver_of $net] getInst] getLocation]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block macro_clock_tap_net_$index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        dict set tap_buffers $key $buffer
    }
    return [[[dict get $tap_buffers $key] findITerm Y] getNet]
}

set target_offset $macro_offset_slow
set branch_delay 75.0               ;# ps at SS through the tap and pair buffers and a gate to its macro, a first guess

set buffer_master [[ord::get_db] findMaster $clock_buffer]
set tap_buffers {}
set launchers {}
set pair_buffers {}
set estimates {}
set taps {}
dict for {group members} $groups {
    set xs {}
    set ys {}
    set launch {}
    foreach entry $members {
        lassign $entry sink macro pin
        dict set launchers $sink [launch_pins $macro $pin]
        lappend launch [launch_arrival [dict get $launchers $sink]]
        lassign [centre_of [$sink getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$group]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block macro_clock_$group]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach entry $members {
        [lindex $entry 0] connect $net
    }
    dict set pair_buffers $group $buffer

    set allowed [expr {[tcl::mathfunc::min {*}$launch] - $target_offset - $branch_delay}]
    lassign [choose_tap $x $y $allowed] tap estimate
    [$buffer findITerm A] connect [tap_output $tap $group]
    dict set taps $group $tap
    dict set estimates $group $estimate
}
detailed_placement

# The timer keeps the clock network that it found before an edit, which leaves the
# read gates unclocked after a reconnection, so each round reads the constraints
# again before it measures.
for {set round 1} {1} {incr round} {
    read_constraints constraints/flit_packer.func.sdc
    estimate_parasitics -placement
    set moved 0
    set offsets {}
    dict for {group members} $groups {
        set shortfall 0.0
        foreach entry $members {
            lassign $entry sink macro pin
            set offset [expr {[launch_arrival [dict get $launchers $sink]] - [late_arrival [get_pins $macro/$pin]]}]
            dict set offsets $sink $offset
            set shortfall [expr {max($shortfall, $target_offset - $offset)}]
        }
        if {$shortfall <= 0} continue
        set tap [dict get $taps $group]
        set buffer [dict get $pair_buffers $group]
        lassign [centre_of $buffer] x y
        lassign [choose_tap $x $y [expr {[dict get $estimates $group] - $shortfall}]] earlier estimate
        dict set estimates $group $estimate
        puts [format "macro pair %s: %.1f ps short on %s, earlier tap %s" $group $shortfall \
            [$tap getName] [$earlier getName]]
        # With no earlier tree buffer, the pair stays where it is as long as its lead
        # at SS is above the floor. The clock report then holds it to the offset at FF.
        if {$earlier eq $tap} {
            set lead [expr {$target_offset - $shortfall}]
            if {$lead < $macro_offset_floor} {
                error [format "the macro pair %s leads by %.1f ps at SS, and no tree buffer arrives earlier" \
                    $group $lead]
            }
            puts [format "macro pair %s stays at %.1f ps of lead at SS, with no tree buffer earlier" $group $lead]
            continue
        }
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [tap_output $earlier $group]
        dict set taps $group $earlier
        incr moved
    }
    if {$moved} {
        detailed_placement
    }
    puts [format "macro taps, round %d: %d pairs moved up, least lead %.1f ps" $round $moved \
        [tcl::mathfunc::min {*}[dict values $offsets]]]
    if {!$moved} break
    if {$round == 8} {
        error "macro taps did not settle in $round rounds"
    }
}

set handle [open $report_dir/cts_macro_taps.rpt w]
puts $handle [format "%-48s %-6s %-9s %12s  %s" macro pin pair "lead, SS (ps)" tap]
dict for {group members} $groups {
    foreach entry $members {
        lassign $entry sink macro pin
        puts $handle [format "%-48s %-6s %-9s %12.1f  %s" $macro $pin $group [dict get $offsets $sink] \
            [[dict get $taps $group] getName]]
    }
}
close $handle
puts [read [open $report_dir/cts_macro_taps.rpt]]

# EARLY LAUNCH
# The shifter's header_valid registers select the merge of every ring word across the
# east region, and their paths into the assembler's ring were the only setup misses
# after routing (signoff-5, -18.5 ps on 33 endpoints). The ring's clock comes through
# the macro tree and its gates while these registers sit on the delayed register tree,
# so the 5% derate on the unshared tree costs about 30 ps on those paths. Their own
# inputs had 548 ps to spare, so they are clocked from a buffer of their own that
# arrives earlier by the lead, through a tap like the macro pairs'. A lead of 60 ps put
# them on the leaf that feeds the ring's gates, but the repair round's second route
# stretched the data path to 1,208 ps and the family read -55.5 ps (signoff-6, first
# start), so the lead is taken nearer the root.
set early_launch_patterns {u_alignment_shifter.header_valid*}
set early_launch_lead 140.0         ;# ps at SS
set early_launch_input_margin 150.0 ;# ps of setup that their inputs must keep
set early_buffer_delay 50.0         ;# ps at SS through the tap and the early buffer, a first guess

read_constraints constraints/flit_packer.func.sdc
estimate_parasitics -placement
set early_pins {}
set early_inputs {}
foreach pattern $early_launch_patterns {
    foreach cell [get_cells $pattern] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} { lappend early_pins $pin }
            if {[get_property $pin name] eq "D"} { lappend early_inputs $pin }
        }
    }
}
if {![llength $early_pins]} {
    error "no register matches the early launch patterns $early_launch_patterns"
}
set input_path [lindex [find_timing_paths -to $early_inputs -path_delay max -group_path_count 1] 0]
set input_slack [get_property $input_path slack]
set lead [expr {min($early_launch_lead, $input_slack - $early_launch_input_margin)}]
if {$lead <= 0} {
    error [format "early launch: the inputs have %.1f ps of setup, no room for a lead" $input_slack]
}
set arrivals [lmap pin $early_pins {late_arrival $pin}]
set arrival_before [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# One buffer for each side of the keep-out. A single buffer east of it left 90 um of
# leaf wire to header_valid[1] on its west side, and the repair round's copy of that
# buffer, fed across the keep-out, ended as signoff-6's one router marker.
set early_groups {}
foreach pin $early_pins {
    set sink [sta::sta_to_db_pin $pin]
    dict lappend early_groups [keepout_side {*}[centre_of [$sink getInst]]] $sink
}
set early_index 0
dict for {side sinks} $early_groups {
    lassign [centroid $sinks] x y
    set suffix [expr {$early_index ? "_$early_index" : ""}]
    set early_buffer [odb::dbInst_create $block $buffer_master early_launch_buffer$suffix]
    $early_buffer setLocation $x $y
    $early_buffer setPlacementStatus PLACED
    set early_net [odb::dbNet_create $block early_launch_net$suffix]
    $early_net setSigType CLOCK
    [$early_buffer findITerm Y] connect $early_net
    foreach sink $sinks {
        $sink disconnect
        $sink connect $early_net
    }
    lassign [choose_tap $x $y [expr {$arrival_before - $lead - $early_buffer_delay}]] tap estimate
    [$early_buffer findITerm A] connect [tap_output $tap early_launch_$side]
    puts [format "early launch: %d registers %s of the keep-out on %s from %s" [llength $sinks] $side \
        [$early_buffer getName] [$tap getName]]
    incr early_index
}
detailed_placement

read_constraints constraints/flit_packer.func.sdc
estimate_parasitics -placement
set arrivals [lmap pin $early_pins {late_arrival $pin}]
set arrival_after [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "early launch: %d registers from %.1f to %.1f ps at SS (lead asked %.1f, input slack %.1f)" \
    [llength $early_pins] $arrival_before $arrival_after $lead $input_slack]
if {$arrival_before - $arrival_after < $lead / 2} {
    error [format "early launch: %.1f ps of lead where %.1f was asked" [expr {$arrival_before - $arrival_after}] $lead]
}

# Tap buffers that the rounds left without a pair are removed. The others' long
# wires count as trunks.
set tap_count 0
dict for {name buffer} $tap_buffers {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [loads_of $output]]} {
        lappend trunk_nets $output
        incr tap_count
    } else {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}

# TRUNK RULE
# Double spacing on every net that drives tree buffers, the tap nets and the tap
# buffers' wires included. The width stays single: the kit's width table allows
# 0.024 and then 0.12 um on M5 (0.032 and 0.16 on M6 and M7), and route-2 left 60
# rectangle-only markers on the M5 wires of the double-width rule.
create_ndr -name clock_trunk -width {M1:M9 *1} -spacing {M1:M9 *1 M5:M7 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net $trunk_nets {
    $net setNonDefaultRule $trunk_rule
}

# TIMING REPAIR
# Scan shift paths (SI) carry hold checks in this mode as well, so they are repaired
# here. Setup repair runs long while the RTL still misses by far, so a quick run
# (EFFORT=quick) repairs hold only.
read_constraints constraints/flit_packer.func.sdc
estimate_parasitics -placement
if {$::env(EFFORT) eq "full"} {
    repair_timing -setup -setup_margin 0
}
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
global_connect

# CHECKS
check_placement -verbose
check_macros
check_supplies
require_clean_setup

# REPORTS
set handle [open $report_dir/cts_tree.rpt w]
foreach port {clk ring_clk} {
    set count [llength [lsearch -all [dict values $clock_buffers] $port]]
    puts $handle "$port: $count tree buffers"
}
puts $handle "trunk nets with double spacing: [llength $trunk_nets]"
puts $handle "macro clock sinks on early taps: [llength $early_sinks], through [dict size $pair_buffers] pair buffers"
puts $handle "tap buffers: $tap_count"
close $handle
puts [read [open $report_dir/cts_tree.rpt]]

estimate_parasitics -placement
report_timing_groups cts {ss max ff min ss min}

write_db $out_dir/4_cts.odb
