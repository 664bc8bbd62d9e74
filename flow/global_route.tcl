set stage_corners {ss ff}
source flow/open.tcl

# SETTINGS
# At the reductions above, the router's extra iterations did not clear the overflow of
# place-6 in 40 minutes (grt-5), while on place-7 the detailed router stood at 5,575
# markers after its second iteration, against route-3's 20,244. The overflow is reported
# by layer and region, and the detailed router judges it.
set congestion_iterations 3
# On the shifter's nets between the data-buffer row and the east region, extraction
# gave 1.23 to 1.46 times this estimate's wire capacitance (signoff-2), and 31 of them
# ended over the slew limit. A margin of 35% of the Liberty limits covers that.
set slew_margin 35                  ;# percent of the Liberty limits
set route_setup_margin 10.0         ;# ps
set route_hold_margin 15.0          ;# ps
open_stage 4_cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints constraints/flit_packer.func.sdc

# TRUNK RULE BY LEVEL
# The global router stops with GRT-0228 (an edge usage that wraps past its limit)
# while it rips up the 500 or so trunk nets that carry the double rule. The rule
# is kept on the nets within two buffer levels of each clock port, where the
# wires are longest, and taken off the deeper ones.
proc next_level {nets} {
    set level {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend level [$output getNet]
                }
            }
        }
    }
    return $level
}
set kept {}
foreach port {clk ring_clk} {
    set nets [list [[$block findBTerm $port] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        lappend kept {*}[lmap net $nets {$net getName}]
        set nets [next_level $nets]
    }
}
set stripped 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getName] ni $kept} {
        $net setNonDefaultRule NULL
        incr stripped
    }
}
puts "trunk rule kept on [llength $kept] nets near the clock ports, taken off $stripped deeper nets"

# GLOBAL ROUTE
set_routing_layers -clock $clock_min_layer-$clock_max_layer
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_file $report_dir/grt_congestion.rpt
file delete $congestion_file
set start [clock seconds]
utl::teeStringBegin
global_route -congestion_report_file $congestion_file -congestion_iterations $congestion_iterations \
    -allow_congestion -verbose
set route_log [utl::teeStringEnd]
puts "global route: [expr {[clock seconds] - $start}] s"

# OVERFLOW BY LAYER
# Taken from the router's final congestion table.
set table_start [string first "Final congestion report" $route_log]
if {$table_start < 0} {
    error "the global router printed no final congestion report"
}
set handle [open $report_dir/grt_layers.rpt w]
set layer_rows 0
foreach line [lrange [split [string range $route_log $table_start end] \n] 1 end] {
    if {[regexp {^(M[0-9]+|Total)\s} $line]} {
        incr layer_rows
    }
    if {[regexp {^(Layer|---|M[0-9]+|Total)} $line]} {
        puts $handle $line
    }
    if {[string match Total* $line]} break
}
close $handle
if {$layer_rows < 2} {
    error "the final congestion report has no layer rows"
}
puts [read [open $report_dir/grt_layers.rpt]]

# ANTENNAS
# The kit's LEF has no antenna rules and no diode cell, so the check stands in for
# repair. Any violation it finds stops the run.
set antenna_nets [check_antennas -report_file $report_dir/grt_antennas.rpt]
if {$antenna_nets} {
    error "$antenna_nets nets break antenna rules, and the kit has no diode to repair them"
}

# CONGESTION BY REGION
# Each congested cell of the global-route grid is one marker in the congestion
# report, with its direction, box and overflow summed over the layers.
proc read_congestion {file} {
    set markers {}
    set handle [open $file]
    set direction ""
    set overflow ""
    while {[gets $handle line] >= 0} {
        regexp {violation type: (\S+) congestion} $line -> direction
        regexp {overflow:\s*(-?[0-9]+)} $line -> overflow
        if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} \
                $line -> x0 y0 x1 y1]} {
            if {$direction eq "" || $overflow eq ""} {
                error "congestion marker without direction or overflow near '$line'"
            }
            lappend markers [list $direction $x0 $y0 $x1 $y1 $overflow]
            set direction ""
            set overflow ""
        }
    }
    close $handle
    return $markers
}

set markers {}
if {[file exists $congestion_file]} {
    set markers [read_congestion $congestion_file]
}

proc overflow_in {markers x0 y0 x1 y1} {
    set sums {Horizontal 0 Vertical 0}
    foreach marker $markers {
        lassign $marker direction mx0 my0 mx1 my1 overflow
        if {$mx1 <= $x0 || $mx0 >= $x1 || $my1 <= $y0 || $my0 >= $y1} continue
        dict incr sums $direction $overflow
    }
    return $sums
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set regions {}
set die [$block getDieArea]
lappend regions die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]

set keepout ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        set box [$blockage getBBox]
        set keepout [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
if {$keepout eq ""} {
    error "no keep-out blockage in the database"
}
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

foreach {row pattern} {north *header_queue* south *data_buffer*} {
    set placed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            lappend placed [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    if {[llength $placed] != 8} {
        error "expected 8 macros in the $row row, found [llength $placed]"
    }
    set placed [lsort -real -index 0 $placed]
    if {$row eq "north"} {
        set north_row_y0 [tcl::mathfunc::min {*}[lmap box $placed {lindex $box 1}]]
    }
    foreach pair {0 1 2 3} {
        set west [lindex $placed [expr {2 * $pair}]]
        set east [lindex $placed [expr {2 * $pair + 1}]]
        lappend regions ${row}_channel_$pair [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $east 3]
    }
}
lappend regions keepout_band $keepout_x0 $keepout_y1 $keepout_x1 $north_row_y0

set handle [open $report_dir/grt_overflow.rpt w]
puts $handle [format "%-18s %-30s %10s %10s" region "box (um)" horizontal vertical]
foreach {name x0 y0 x1 y1} $regions {
    set sums [overflow_in $markers $x0 $y0 $x1 $y1]
    puts $handle [format "%-18s %-30s %10d %10d" $name [format "%.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1] \
        [dict get $sums Horizontal] [dict get $sums Vertical]]
}
puts $handle "congested grid cells: [llength $markers]"
close $handle
puts [read [open $report_dir/grt_overflow.rpt]]

# REPAIR AT THE GLOBAL-ROUTE ESTIMATE
# Slew and capacitance are repaired here with a margin, since repair at the placement
# estimate left 1,886 pins over the slew limit on the routed wires of signoff-1. As at
# placement, the case analysis on the test controls is lifted while nets are repaired.
# The routed clock wires move the tree's arrivals by tens of picoseconds from the
# placement estimate, so hold is repaired again here, on this estimate.
# On route-2, setup lost 27 ps and hold 20 ps from this estimate to the extracted
# wires, so the margins here are wider than at the tree. Setup repair is left out of
# a quick run, as in the clock tree stage.
# With the router's overflow left at these reductions, every incremental route after a
# repair ran its congestion iterations again (grt-6 spent ten minutes on its first few
# slew buffers, and its closing incremental route still searched for nets near the
# overflow after half an hour), and within the incremental route each hold buffer
# recounted the whole grid (grt-4: 6,310 buffers in about an hour). The resizer is
# therefore switched to the placement estimate for the nets that it changes, while
# every other net keeps its global-route parasitics: a trial on cts-5 placed 4,740 hold
# buffers so in 99 s. The whole design is then routed again, and the stage's timing
# report reads the changed nets on their routes.
estimate_parasitics -global_routing
est::set_parasitics_src placement
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 $test_controls
if {$::env(EFFORT) eq "full"} {
    repair_timing -setup -setup_margin $route_setup_margin
}
repair_timing -hold -hold_margin $route_hold_margin
pad_datapath detail
detailed_placement
set start [clock seconds]
utl::teeStringBegin
global_route -congestion_report_file $report_dir/grt_congestion_repair.rpt \
    -congestion_iterations $congestion_iterations -allow_congestion -verbose
set repair_log [utl::teeStringEnd]
puts "global route after repair: [expr {[clock seconds] - $start}] s"
global_connect
check_placement -verbose
check_supplies

set handle [open $report_dir/grt_layers.rpt a]
puts $handle "\nafter repair:"
foreach line [split $repair_log \n] {
    if {[regexp {^(Layer|---|M[0-9]+ |Total)} $line]} {
        puts $handle $line
    }
}
close $handle

# TIMING AT THE GLOBAL-ROUTE ESTIMATE
estimate_parasitics -global_routing
report_timing_groups grt {ss max ff min ss min}

write_guides $out_dir/route.guide
write_db $out_dir/5_1_grt.odb
