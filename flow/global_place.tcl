source flow/open.tcl

# SETTINGS
# Below the 0.60 of place-5, which packed the shifter's multiplexers to 44 to 60% of
# their area while the north-east and south-west corners stayed nearly empty.
set place_density 0.55
set timing_driven_overflow {30}     ;# one timing-driven pass: it alone takes about 20 minutes
open_stage 2_3_scan.odb

# GLOBAL PLACEMENT
# A timing-driven pass rebuffers every net and a routability pass reruns the
# placer from a snapshot, each for many minutes at this size, so a quick run
# (EFFORT=quick) leaves both out.
set modes {}
if {$::env(EFFORT) eq "full"} {
    set modes [list -timing_driven -timing_driven_net_reweight_overflow $timing_driven_overflow -routability_driven]
}
pad_datapath global
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
global_placement -density $place_density {*}$modes
puts "global placement: [expr {[clock seconds] - $start}] s"
set start [clock seconds]

# SCAN DOMAINS
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The clock port behind a net, through buffers, inverters and clock gates.
# Clock nets are large, so each answer is kept.
set root_of {}
proc clock_root {net} {
    global root_of
    if {$net eq "NULL"} { return "" }
    set name [$net getName]
    if {[dict exists $root_of $name]} {
        return [dict get $root_of $name]
    }
    set root ""
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set root [[lindex $bterms 0] getName]
    } else {
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match ICG* $master_name]} {
                set root [clock_root [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
                set root [clock_root [[$inst findITerm A] getNet]]
            }
        }
    }
    dict set root_of $name $root
    return $root
}

set domain_of {}
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk ring_clk}} {
        error "scan flop [$inst getName] is clocked from '$root'"
    }
    dict set domain_of [$inst getName] $root
    lappend flops $inst
}

# A flop with a flop of the other domain in its D cone (a few gates deep, which
# covers a synchronizer's reset gating) may be a synchronizer's first stage. No
# chain ends on one, because its output would then also reach a port.
proc foreign_fanin {inst} {
    global domain_of
    set domain [dict get $domain_of [$inst getName]]
    set pending [list [list [[$inst findITerm D] getNet] 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net depth
        if {$net eq "NULL" || $depth > 4} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[dict exists $domain_of [$source getName]]} {
            if {[dict get $domain_of [$source getName]] ne $domain} { return 1 }
            continue
        }
        if {[[$source getMaster] isBlock]} continue
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} { lappend pending [list [$iterm getNet] [expr {$depth + 1}]] }
        }
    }
    return 0
}

# CHAIN ORDER
# Core flops are cut into fifteen strips of equal count from west to east. Each
# chain runs north through the west half of its strip and back south through the
# east half, so that both of its ends lie near the south edge.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {insts} {
    set placed {}
    foreach inst $insts {
        lappend placed [list $inst {*}[centre $inst]]
    }
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set west [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
    return [lmap entry [concat $west $east] {lindex $entry 0}]
}

set core_flops {}
set ring_flops {}
foreach inst $flops {
    if {[dict get $domain_of [$inst getName]] eq "clk"} {
        lappend core_flops [list $inst {*}[centre $inst]]
    } else {
        lappend ring_flops $inst
    }
}
if {![llength $ring_flops]} {
    error "no scan flop on ring_clk"
}
set core_flops [lmap entry [lsort -integer -index 1 $core_flops] {lindex $entry 0}]
set chains {}
set core_chains 15
for {set index 0} {$index < $core_chains} {incr index} {
    set first [expr {$index * [llength $core_flops] / $core_chains}]
    set last [expr {($index + 1) * [llength $core_flops] / $core_chains - 1}]
    lappend chains [snake [lrange $core_flops $first $last]]
}
lappend chains [snake $ring_flops]

# STITCHING
# Logic left without loads once a scan output is taken over (its tie cell and
# pass-through buffer) is removed.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads} return
        set driver [driver_of $net]
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        set input_net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set net $input_net
    }
}

proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set report [open $report_dir/scan_chains.rpt w]
set index 0
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    while {$last >= 0 && [foreign_fanin [lindex $chain $last]]} {
        incr last -1
    }
    if {$last < 0} {
        error "chain $index holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set scan_input [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_input connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    set scan_output [$block findBTerm "scan_out\[$index\]"]
    set old_net [$scan_output getNet]
    if {$old_net ne "NULL"} {
        $scan_output disconnect
        remove_dead_drivers $old_net
    }
    $scan_output connect $net

    set clock [dict get $domain_of [[lindex $chain 0] getName]]
    puts $report "chain $index $clock [llength $chain] flops, ends at [[lindex $chain end] getName]"
    incr index
}
close $report
puts [read [open $report_dir/scan_chains.rpt]]
puts "scan stitching: [expr {[clock seconds] - $start}] s"
require_clean_setup

write_db $out_dir/3_1_global_place.odb
