source flow/open.tcl
read_db $::env(MARKER_ODB)

# The router's markers, as it keeps them in the database, drawn over the cells in the
# 40 um square that holds most of them.
set ::category [[ord::get_db_block] findMarkerCategory DRC]
if {$::category eq "NULL"} {
    error "$::env(MARKER_ODB) holds no router markers"
}
set counts {}
set total 0
proc category_markers {category} {
    set markers [$category getMarkers]
    foreach sub [$category getMarkerCategories] {
        lappend markers {*}[category_markers $sub]
    }
    return $markers
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach marker [category_markers $::category] {
    set box [$marker getBBox]
    dict incr counts "[expr {[$box xMin] / (20 * $dbu)}] [expr {[$box yMin] / (20 * $dbu)}]"
    incr total
}
if {!$total} {
    error "no markers in the DRC category"
}
set best ""
set best_count 0
dict for {cell count} $counts {
    lassign $cell cx cy
    set square 0
    foreach dx {0 1} {
        foreach dy {0 1} {
            set key "[expr {$cx + $dx}] [expr {$cy + $dy}]"
            if {[dict exists $counts $key]} {
                incr square [dict get $counts $key]
            }
        }
    }
    if {$square > $best_count} {
        set best_count $square
        set best $cell
    }
}
lassign $best cx cy
set ::window [list [expr {$cx * 20}] [expr {$cy * 20}] [expr {$cx * 20 + 40}] [expr {$cy * 20 + 40}]]
puts "markers: $total, $best_count of them in the window $::window um"
set ::picture $::env(MARKER_IMAGE)
file delete $::picture
gui::show {
    gui::select_marker_category $::category
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -area $::window -width 1000 $::picture
} false
if {![file exists $::picture]} {
    error "no marker picture was written"
}
