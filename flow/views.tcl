set step $::env(VIEWS_STEP)
set database $::env(VIEWS_ODB)
set spef $::env(VIEWS_SPEF)
set views_dir $::env(VIEWS_DIR)
if {$step ni {abstract liberty sdc}} {
    error "VIEWS_STEP must be abstract, liberty or sdc, not '$step'"
}

# CORNERS
# A timing model is written with its own corner alone, because with several corners
# loaded the fast model takes the slow delays and hides hold misses at the top. The
# mode constraints are resolved at SS and FF, as in the flow's own sessions.
if {$step eq "liberty"} {
    set stage_corners [list $::env(VIEWS_CORNER)]
} elseif {$step eq "sdc"} {
    set stage_corners {ss ff}
}
source flow/open.tcl
read_db $database
set block [ord::get_db_block]
file mkdir $views_dir

# CLOCK TREE
# Clocks are propagated once the clock ports drive tree buffers. An earlier database
# is timed with ideal clocks.
proc clock_tree_built {} {
    global block
    foreach port {clk ring_clk} {
        set net [[$block findBTerm $port] getNet]
        set buffered 0
        foreach iterm [$net getITerms] {
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffered 1
            }
        }
        if {!$buffered} {
            return 0
        }
    }
    return 1
}
set ::clock_tree_built [clock_tree_built]
puts "clock tree: [expr {$::clock_tree_built ? {propagated} : {ideal, no tree in the database}}]"

# PARASITICS
# Loaded before the constraints, since the port budgets are referred to the mean
# clock arrival that the constraints measure when they are read.
proc load_parasitics {} {
    global spef stage_corners rc_script clock_min_layer
    if {$spef ne ""} {
        foreach corner $stage_corners {
            read_spef -corner $corner $spef
        }
        return
    }
    source $rc_script
    set_wire_rc -clock -layer $clock_min_layer
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
}

# ABSTRACT, NETLIST, SPEF
# The abstract obstructs M1 to M7 over the whole block. The writer also covers every
# occupied layer above and the implant layers, which would bury the supply pins on M8
# and M9, so those obstructions are taken out again.
proc obstructed_layers {} {
    global max_routing_layer
    set tech [ord::get_db_tech]
    set top [[$tech findLayer $max_routing_layer] getRoutingLevel]
    set names {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top} {
            lappend names [$layer getName]
        }
    }
    return $names
}

proc trim_obstructions {file keep} {
    set handle [open $file]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    set kept {}
    set inside 0
    set keeping 1
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
            set inside 0
            set keeping 1
        } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set keeping [expr {$layer in $keep}]
        }
        if {$keeping} {
            lappend kept $line
        }
    }
    set handle [open $file w]
    puts $handle [join $kept "\n"]
    close $handle
}

# Every port has a pin, the supply pins lie on M8 and M9 alone, and M1 to M7 are obstructed
proc check_abstract {file keep} {
    global block
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pins [regexp -all -inline -line {^  PIN (\S+)$} $text]
    set names [lmap {match name} $pins {set name}]
    set faults {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] ni $names} {
            lappend faults "no pin [$bterm getName]"
        }
    }
    foreach supply {VDD VSS} {
        if {![regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $text -> body]} {
            lappend faults "no supply pin $supply"
            continue
        }
        set layers [lsort -unique [regexp -all -inline {LAYER \S+} $body]]
        if {$layers ne {{LAYER M8} {LAYER M9}}} {
            lappend faults "$supply on [join $layers {, }]"
        }
    }
    if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> body]} {
        lappend faults "no obstructions"
    } else {
        set layers [lmap {match name} [regexp -all -inline {LAYER (\S+)} $body] {set name}]
        if {[lsort $layers] ne [lsort $keep]} {
            lappend faults "obstructions on [join $layers {, }]"
        }
    }
    if {[llength $faults]} {
        error "abstract $file: [join $faults {; }]"
    }
    puts "abstract: [llength $names] pins, obstructions on [join $keep {, }]"
}

if {$step eq "abstract"} {
    set keep [obstructed_layers]
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
    trim_obstructions $views_dir/$design_top.lef $keep
    check_abstract $views_dir/$design_top.lef $keep
    write_verilog -remove_cells [concat $tap_cell $fill_cells] $views_dir/$design_top.v
    if {$spef ne ""} {
        file copy -force $spef $views_dir/$design_top.spef
    } else {
        source $rc_script
        set_wire_rc -clock -layer $clock_min_layer
        estimate_parasitics -placement -spef_file $views_dir/$design_top.spef
    }
    exit
}

# TIMING MODEL
# The writer gives the supply ports as signal inputs, so they are made supply pins at
# the corner's voltage. The area is set to the outline, where the writer sums the cells
# and leaves out the semicolon.
proc finish_model {file} {
    global block
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
        error "model $file: no nom_voltage"
    }
    set replaced 0
    foreach {net type} {VDD primary_power VSS primary_ground} {
        incr replaced [regsub "\n    pin\\(\"$net\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}" \
            $text "\n    pg_pin(\"$net\") {\n      pg_type : $type;\n      voltage_name : \"$net\";\n    }" text]
    }
    regsub {\n  nom_voltage[^\n]*} $text "&\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);" text
    set outline [$block getDieArea]
    set area [expr {[$outline dx] * [$outline dy] / double([$block getDbUnitsPerMicron]) ** 2}]
    incr replaced [regsub {\n    area : [0-9.]+ *;?\n} $text [format "\n    area : %.3f;\n" $area] text]
    if {$replaced != 3} {
        error "model $file: supply pins or area not found"
    }
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
}

# The model reads the functional constraints without their driving cells. A driver
# on the clock port would be added to every arc from the clock, and the top times the
# pins with its own drivers.
if {$step eq "liberty"} {
    set corner $::env(VIEWS_CORNER)
    load_parasitics
    set lines {}
    foreach file $func_constraints {
        set handle [open $file]
        lappend lines {*}[split [read $handle] "\n"]
        close $handle
    }
    set model_sdc $report_dir/views_model_$corner.sdc
    set handle [open $model_sdc w]
    puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
    close $handle
    read_constraints $model_sdc
    # Clear-to-output arcs are kept, so that the model has the ready outputs falling
    # with the reset pins.
    set sta_preset_clear_arcs_enabled 1
    require_clean_setup
    write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
        $views_dir/${design_top}_$corner.lib
    finish_model $views_dir/${design_top}_$corner.lib
    exit
}

# MODE CONSTRAINTS
# Written out by the timer, so that the reference registers of the port budgets are
# resolved and the file needs none of the flow's Tcl.
set mode $::env(VIEWS_MODE)
load_parasitics
if {$mode eq "func"} {
    read_func_constraints
} else {
    read_constraints constraints/flit_packer.$mode.sdc
}
write_sdc -no_timestamp -digits 3 $views_dir/$design_top.$mode.sdc
