read_db $::env(FLOW_DIR)/5_1_grt.odb
set picture $::env(FLOW_DIR)/reports/congestion.png
file delete $picture

# The router keeps its congested grid cells as markers in the database. The heat map
# needs the router's own data, which a fresh session does not have, so the markers
# are drawn over the cells instead.
set ::congestion [[ord::get_db_block] findMarkerCategory "Global route"]
gui::show {
    gui::set_display_controls "Nets/*" visible false
    if {$::congestion ne "NULL"} {
        gui::select_marker_category $::congestion
    }
    save_image -resolution 0.22 $::picture
} false
if {![file exists $picture]} {
    error "no congestion picture was written"
}
