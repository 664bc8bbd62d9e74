source flow/open.tcl
open_stage 5_1_grt.odb
set_routing_layers -clock $clock_min_layer-$clock_max_layer

# The heat map needs the global router's own data, which the database does not keep,
# so the routed database is routed again here with the stage's layer adjustments.
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 3 -allow_congestion

set ::pictures {}
foreach layer [concat All [dict keys $routing_adjustment]] {
    lappend ::pictures $layer $report_dir/congestion_$layer.png
}
foreach {layer picture} $::pictures {
    file delete $picture
}
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    foreach {layer picture} $::pictures {
        gui::set_heatmap Routing Layer $layer
        gui::set_heatmap Routing rebuild
        save_image -resolution 0.22 $picture
    }
} false
foreach {layer picture} $::pictures {
    if {![file exists $picture]} {
        error "no congestion picture was written for $layer"
    }
}
