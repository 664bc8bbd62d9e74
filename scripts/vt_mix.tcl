set limit_percent 25.0

proc fail {name detail} {
    puts "FAIL $name: $detail"
    exit 1
}

set file [expr {[info exists ::env(VT_DB)] ? $::env(VT_DB) : ""}]
if {![file readable $file]} {
    fail database "cannot read '$file' (VT_DB)"
}
if {[catch {read_db $file} message]} {
    fail database "cannot read '$file': $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail database "no block in '$file'"
}

# COUNT BY FLAVOUR
# Taps, fill and decap are left out, because they carry no logic and the placer fills
# beside each cell in that cell's flavour. Tie cells are counted like any netlist cell.
set counts [dict create SL 0 L 0 R 0]
set unknown {}
set left_out 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        incr left_out
        continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        lappend unknown "[$inst getName] ([$master getName])"
    }
}

# RESULT
set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
foreach {flavour name} {SL SLVT L LVT R RVT} {
    set count [dict get $counts $flavour]
    puts [format "%-4s %6d of %d standard cells (%.1f%%), master suffix _ASAP7_75t_%s" $name $count $total \
        [expr {$total ? 100.0 * $count / $total : 0.0}] $flavour]
}
puts "left out: $left_out macros, taps, fill and decap"

if {[llength $unknown]} {
    fail unknown_masters "cells with no ASAP7 Vt suffix in $file: [llength $unknown], first [lindex $unknown 0]"
}
if {!$total} {
    fail cells "no standard cells in $file"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set detail [format "SLVT %d of %d standard cells (%.3f%%) in %s, macros, taps, fill and decap left out,\
 against the specification's limit of %.0f%%" [dict get $counts SL] $total $share $file $limit_percent]
if {$share > $limit_percent} {
    fail slvt_share $detail
}
puts "PASS slvt_share: $detail"
