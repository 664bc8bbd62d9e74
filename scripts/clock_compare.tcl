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

proc finish {} {
    global failures
    if {$failures} {
        puts "clock compare: $failures failed"
        exit 1
    }
    puts "clock compare: all passed"
    exit 0
}

proc open_database {label variable} {
    set file [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
    if {![file readable $file]} {
        item database 0 "cannot read the $label database '$file' ($variable)"
        finish
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $file} message] || [$db getChip] eq "NULL"} {
        item database 0 "cannot read the $label database '$file': $message"
        finish
    }
    return [[$db getChip] getBlock]
}

# CLOCK TREE
# The tree is traced from every clock port through buffers, inverters and clock
# gates (entered at their clock pin) down to the registers and macros. A cell on
# the way is a clock cell, a net on the way is a tree net.
proc tree_cell {inst pin} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        return [expr {$pin eq "A"}]
    }
    if {[regexp {^ICG} $master]} {
        return [expr {$pin eq "CLK"}]
    }
    return 0
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc trace_tree {block} {
    set queue {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] eq "CLOCK"} {
            lappend queue $net
        }
    }
    if {![llength $queue]} {
        error "no clock port"
    }
    set cells {}
    set nets {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets [$net getName]]} continue
        set pins [lmap bterm [$net getBTerms] {$bterm getName}]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            lappend pins [pin_name $iterm]
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || ![tree_cell $inst [[$iterm getMTerm] getName]]} continue
            dict set cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
        dict set nets [$net getName] [lsort $pins]
    }
    set signatures {}
    dict for {name inst} $cells {
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            lappend connections [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
        dict set signatures $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $connections]
    }
    return [list $signatures $nets]
}

# COMPARISON
proc compare {kind base eco} {
    set changes {}
    dict for {name state} $base {
        if {![dict exists $eco $name]} {
            lappend changes "$kind $name removed"
        } elseif {[dict get $eco $name] ne $state} {
            lappend changes "$kind $name changed: [list $state] became [list [dict get $eco $name]]"
        }
    }
    dict for {name state} $eco {
        if {![dict exists $base $name]} {
            lappend changes "$kind $name added"
        }
    }
    return $changes
}

set base_block [open_database base CLOCK_BASE_DB]
set eco_block [open_database ECO CLOCK_ECO_DB]
foreach side {base eco} {
    if {[catch {trace_tree [set ${side}_block]} tree]} {
        item "clock tree $side" 0 "cannot trace: $tree"
        finish
    }
    lassign $tree ${side}_cells ${side}_nets
}
puts "base: [dict size $base_cells] clock cells, [dict size $base_nets] tree nets"
puts "ECO: [dict size $eco_cells] clock cells, [dict size $eco_nets] tree nets"

set cell_changes [compare cell $base_cells $eco_cells]
set net_changes [compare net $base_nets $eco_nets]
foreach change [lrange [concat $cell_changes $net_changes] 0 19] {
    puts $change
}
item "clock cells" [expr {[llength $cell_changes] == 0}] \
    "[llength $cell_changes] of [dict size $base_cells] changed (master, location, orientation, nets on the pins)"
item "tree nets" [expr {[llength $net_changes] == 0}] \
    "[llength $net_changes] of [dict size $base_nets] changed (pins on the net)"
finish
