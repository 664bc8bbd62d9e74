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
        puts "ECO cell count: $failures failed"
        exit 1
    }
    puts "ECO cell count: all passed"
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

# Standard cells by name, with master, place and orientation. Macros and fill are
# left out, since fill is removed and placed again around every change.
proc standard_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

set limit_percent 3.0

set base [standard_cells [open_database base ECO_BASE_DB]]
set eco [standard_cells [open_database ECO ECO_DB]]
if {![dict size $base]} {
    item "cells" 0 "the base database has no standard cells"
    finish
}

set added 0
set moved 0
set removed 0
set resized 0
dict for {name state} $eco {
    if {![dict exists $base $name]} {
        incr added
        continue
    }
    lassign [dict get $base $name] master location orient
    if {[lindex $state 1] ne $location || [lindex $state 2] ne $orient} {
        incr moved
    }
    if {[lindex $state 0] ne $master} {
        incr resized
    }
}
dict for {name state} $base {
    if {![dict exists $eco $name]} {
        incr removed
    }
}

set limit [expr {$limit_percent / 100.0 * [dict size $base]}]
puts [format "base: %d standard cells, ECO: %d" [dict size $base] [dict size $eco]]
puts [format "added %d, moved %d, removed %d, resized %d, limit %.0f (%.0f%% of the base)" \
    $added $moved $removed $resized $limit $limit_percent]
item "cells added and moved" [expr {$added + $moved < $limit}] \
    [format "%d added and %d moved, %d together against a limit of %.0f" $added $moved [expr {$added + $moved}] $limit]
finish
