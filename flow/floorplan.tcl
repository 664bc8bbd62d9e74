source flow/open.tcl

# SETTINGS
set hold_allowance 0.025            ;# of cell area, for hold buffers after the tree
set die_margin 2.16                 ;# whole rows, sites and M4 tracks
set macro_channel 15.0
set macro_start_x 20.0
set channel_density 60.0            ;# percent, partial blockage in macro channels
set band_density 45.0               ;# percent, partial blockage south of the keep-out
set band_east_extension 16.0        ;# um past the keep-out's east side
set keepout_size 24.0
set keepout_west_fraction 0.55
set keepout_north_fraction [expr {1.0 / 3.0}]
set tap_distance 25

# PINS
set pin_layers_vertical_edge {M4 M6}
set pin_layers_horizontal_edge {M5}

# NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_verilog $out_dir/1_synth.v
link_design $design_top
read_constraints constraints/flit_packer.func.sdc
require_clean_setup
suppress_message PPL 70

# Synthesis leaves one tie cell of each kind for the whole block. Each tied pin
# gets its own, left unplaced so that global placement puts it beside its load.
repair_tie_fanout [get_lib_pins */[join $tie_low /]]
repair_tie_fanout [get_lib_pins */[join $tie_high /]]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
        $inst setPlacementStatus NONE
    }
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set track_pitch 0.048                   ;# M4, which carries every macro pin

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc area_of {master} {
    global dbu
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# AREA
# Every flop that the scan swap will replace is counted at the scan flop's area.
set scan_area [area_of [$db findMaster $scan_cell]]
set tap_area [area_of [$db findMaster $tap_cell]]
set cell_area 0.0
set macro_area 0.0
set macros {}
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
        lappend macros $inst
    } elseif {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + [area_of $master]}]
    }
}
set macro_master_db [$db findMaster $macro_master]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]

# OUTLINE
# Fixed at RTL freeze. The core was sized from the synthesized netlist of that
# RTL for 46% utilization of the placed scan netlist at 1.3:1, with its height
# chosen so that the north macro row lands on an M4 track just below the edge.
set fixed_area [expr {$cell_area * (1.0 + $hold_allowance) + $macro_area}]
set core_width 214.542
set core_height [expr {608 * $row_height}]
set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $die_margin}]
set die_y1 [expr {$core_y1 + $die_margin}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# KEEP-OUT
# Its north and south sides fall inside rows, never on a rail, so that the routing
# obstruction does not cut the rails of the rows just outside it.
set keepout_x0 [snap [expr {$core_x0 + $keepout_west_fraction * $core_width}] $site_width]
set keepout_y1 [expr {[snap [expr {$core_y1 - $keepout_north_fraction * $core_height}] $row_height] + $row_height / 2}]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set keepout_y0 [expr {$keepout_y1 - $keepout_size}]

# MACRO ROWS
# Pairs face each other across a pin channel (MY then R0) and sit back to back.
# The row starts near macro_start_x, moved so that a back-to-back edge lies over
# the middle of the keep-out rather than a channel mouth.
set macro_step [expr {ceil($macro_width / $site_width) * $site_width}]
set channel [snap $macro_channel $site_width]
set pair_width [expr {2 * $macro_step + $channel}]
set keepout_middle [expr {($keepout_x0 + $keepout_x1) / 2.0}]
set row_x0 ""
foreach edge {1 2 3} {
    set start [snap [expr {$keepout_middle - $edge * $pair_width}] $site_width]
    if {$start < $core_x0 + $macro_halo || $start + 4 * $pair_width > $core_x1 - $macro_halo} continue
    if {$row_x0 eq "" || abs($start - $core_x0 - $macro_start_x) < abs($row_x0 - $core_x0 - $macro_start_x)} {
        set row_x0 $start
    }
}
if {$row_x0 eq ""} {
    error "the macro rows do not fit the core with a back-to-back edge over the keep-out"
}
set north_y [snap_down [expr {$core_y1 - $macro_height}] $track_pitch]
set south_y [expr {ceil($core_y0 / $track_pitch - 1e-9) * $track_pitch}]

set queue_names {}
set buffer_names {}
foreach inst $macros {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $macro_master} {
        error "unexpected macro $name"
    }
    if {[string match *header_queue* $name]} {
        lappend queue_names $name
    } elseif {[string match *data_buffer* $name]} {
        lappend buffer_names $name
    } else {
        error "macro $name belongs to neither row"
    }
}
if {[llength $queue_names] != 8 || [llength $buffer_names] != 8} {
    error "expected 8 header-queue and 8 data-buffer macros, found [llength $queue_names] and [llength $buffer_names]"
}

set channels {}
foreach {names y} [list [lsort -dictionary $queue_names] $north_y [lsort -dictionary $buffer_names] $south_y] {
    foreach name $names index {0 1 2 3 4 5 6 7} {
        set pair [expr {$index / 2}]
        set side [expr {$index % 2}]
        set x [expr {$row_x0 + $pair * $pair_width + $side * ($macro_step + $channel)}]
        set inst [$block findInst $name]
        $inst setOrient [expr {$side ? "R0" : "MY"}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        if {$side} {
            lappend channels [list [expr {$x - $channel}] $y $x [expr {$y + $macro_height}]]
        }
    }
}
set row_x1 [expr {$row_x0 + 4 * $pair_width}]

# ROWS AROUND THE KEEP-OUT
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$y1 <= $keepout_y0 + 1e-6 || $y0 >= $keepout_y1 - 1e-6} continue
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set west_sites [expr {int(round(($keepout_x0 - $x0) / $site_width))}]
    set east_x [expr {ceil($keepout_x1 / $site_width - 1e-9) * $site_width}]
    set east_start [expr {round($east_x * $dbu)}]
    set east_sites [expr {int(round(($x1 - $east_x) / $site_width))}]
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites [$site getWidth]
    odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites [$site getWidth]
}

# BLOCKAGES
# The keep-out takes no cells and no signal wires on M1 to M7.
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [[$db getTech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer \
        [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
        [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
}

# The pin channels hold only the macro registers, so their density is capped.
foreach mouth $channels {
    lassign $mouth x0 y0 x1 y1
    create_blockage -region [list [expr {$x0 + $macro_halo}] $y0 [expr {$x1 - $macro_halo}] $y1] -max_density $channel_density
}

# Between the south macro row and the keep-out, route-2 left 682 of its 737 router
# markers in x 120 to 160 um and y 40 to 80 um, mostly end-of-line and short faults on
# M2 and M3 among densely placed cells, although the global router read no overflow
# there. The band under the keep-out and just east of it is capped so that the
# placer spreads those cells.
create_blockage -region [list $keepout_x0 [expr {$south_y + $macro_height + $macro_halo}] \
    [expr {$keepout_x1 + $band_east_extension}] $keepout_y0] -max_density $band_density

# TAPS AND HALOS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# A pattern that matches nothing stops the run, unless the ports are optional.
proc ports_matching {patterns {optional 0}} {
    global block
    set names {}
    foreach pattern $patterns {
        set found {}
        set glob [string map {[ \\[ ] \\]} $pattern]
        foreach bterm [$block getBTerms] {
            if {[string match $glob [$bterm getName]]} { lappend found [$bterm getName] }
        }
        if {![llength $found] && !$optional} { error "no port matches $pattern" }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Pins are spread evenly over a span of one edge, alternating over the layers given.
proc spread_pins {names edge from to layers} {
    global db die_x1 die_y1
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set width [expr {[[[$db getTech] findLayer $layer_name] getWidth] / 1000.0}]
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0 $along];        set size [list 0.4 $width] }
            east  { set location [list $die_x1 $along];  set size [list 0.4 $width] }
            south { set location [list $along 0];        set size [list $width 0.4] }
            north { set location [list $along $die_y1];  set size [list $width 0.4] }
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

set quarter_y [expr {$core_y0 + 0.75 * $core_height}]
set east_span_x0 [expr {$row_x1 + 2.0}]
set east_span_x1 [expr {$core_x1 - 2.0}]

# West edge: data channel below, header channel above. The core ready and the
# space outputs are placed only where the RTL has them.
spread_pins [concat [ports_matching {fabric_data_valid fabric_data[*] fabric_data_ready}] \
        [ports_matching {fabric_core_ready} 1]] \
    west $core_y0 $quarter_y $pin_layers_vertical_edge
spread_pins [concat [ports_matching {fabric_header_valid fabric_header[*] fabric_header_ready}] \
        [ports_matching {fabric_space[*]} 1]] \
    west $quarter_y $core_y1 $pin_layers_vertical_edge

# East edge: sector output below, northern quarter left free
spread_pins [ports_matching {sector_valid sector_index[*] sector_data[*] sector_ready}] \
    east $core_y0 $quarter_y $pin_layers_vertical_edge

# North edge: credit return east of the header-queue row, with its ready output once the RTL has it
spread_pins [concat [ports_matching {credit_return[*]}] [ports_matching {credit_ready} 1]] \
    north $east_span_x0 $east_span_x1 $pin_layers_horizontal_edge

# South edge: clocks, resets, test and ring east of the data-buffer row
set scan_pins {}
foreach index {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    lappend scan_pins "scan_in\[$index\]" "scan_out\[$index\]"
}
set south_pins [concat [ports_matching {clk rst_n scan_en test_mode}] $scan_pins \
    [ports_matching {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}]]
spread_pins $south_pins south $east_span_x0 $east_span_x1 $pin_layers_horizontal_edge

foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "port [$bterm getName] has no pin"
    }
}

# CHECKS
check_macros

# REPORT
set tap_area_placed 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area_placed [expr {$tap_area_placed + [area_of $master]}]
    }
}
set handle [open $report_dir/floorplan.rpt w]
puts $handle [format "flops %d (counted at %s)" $flop_count $scan_cell]
puts $handle [format "cell area with scan flops %.1f um2, hold allowance %.1f um2" $cell_area [expr {$cell_area * $hold_allowance}]]
puts $handle [format "macro area %.1f um2, tap area %.1f um2" $macro_area $tap_area_placed]
puts $handle [format "core %.3f x %.3f um (ratio %.3f), die %.3f x %.3f um" $core_width $core_height \
    [expr {$core_width / $core_height}] $die_x1 $die_y1]
puts $handle [format "planned utilization %.1f%%" \
    [expr {100.0 * ($fixed_area + $tap_area_placed) / ($core_width * $core_height)}]]
puts $handle [format "keep-out %.3f %.3f %.3f %.3f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
puts $handle [format "macro rows from x %.3f to %.3f, north y %.3f, south y %.3f" $row_x0 $row_x1 $north_y $south_y]
close $handle
puts [read [open $report_dir/floorplan.rpt]]

write_db $out_dir/2_1_floorplan.odb
