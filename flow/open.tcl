source flow/settings.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(FLOW_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
suppress_message STA 1212

# CORNERS
# Placement works at the slow corner alone. A stage that needs hold sets
# stage_corners to {ss ff} before it sources this file. The macro has a typical
# view only, so every corner reads that.
if {![info exists stage_corners]} {
    set stage_corners {ss}
}
define_corners {*}$stage_corners
foreach corner $stage_corners {
    foreach lib [concat [cell_libs [string toupper $corner]] [list $macro_lib]] {
        read_liberty -corner $corner $lib
    }
}

# A name in the constraints that matches nothing stops the run.
proc read_constraints {file} {
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            error "STA-$id $message"
        }
        ::sta::sta_warn_plain $id $message
    }
    set failed [catch {read_sdc $file} message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} {
        error "constraints $file: $message"
    }
}

# An unconstrained endpoint or any other setup fault stops the run.
proc require_clean_setup {} {
    sta::redirect_string_begin
    check_setup -verbose
    set text [string trim [sta::redirect_string_end]]
    if {$text ne ""} {
        puts $text
        error "check_setup found faults"
    }
    puts "check_setup: clean"
}

# FUNCTIONAL CONSTRAINTS
# The ECO reads its own budgets after the base constraints, so FUNC_SDC may list
# several files, read in order.
set func_constraints constraints/flit_packer.func.sdc
if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
    set func_constraints $::env(FUNC_SDC)
}

proc read_func_constraints {} {
    global func_constraints
    foreach file $func_constraints {
        read_constraints $file
    }
}

proc open_stage {odb} {
    global out_dir rc_script dont_use_cells min_routing_layer max_routing_layer
    read_db $out_dir/$odb
    read_func_constraints
    source $rc_script
    set_dont_use [get_lib_cells $dont_use_cells]
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

# Macros must be fixed, inside the core, on the site grid in x, on the M4 track
# grid in y (their pins are M4), and clear of each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            puts "macro $name is not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr faults
        }
        if {([$box xMin] - [$core xMin]) % $site_width != 0 || [$box yMin] % 48 != 0} {
            puts "macro $name is off grid at [$box xMin] [$box yMin]"
            incr faults
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "macro $name overlaps $other"
                incr faults
            }
        }
        lappend boxes $name $box
    }
    if {$faults} {
        error "$faults macro faults"
    }
    puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# Every supply pin of every instance must sit on its own supply net.
proc check_supplies {} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                if {[incr faults] <= 10} {
                    puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
                }
            }
        }
    }
    if {$faults} {
        error "$faults supply pins unconnected"
    }
    puts "supplies: every supply pin connected"
}

# Worst path of each group at each corner and check, as a summary table and one
# detailed report per group. Every report must come out, or the stage stops.
proc report_timing_groups {prefix checks} {
    global report_dir macro_master
    set macros [get_cells -filter "ref_name == $macro_master" *]
    set macro_clock_pins [get_pins -of_objects $macros -filter "name == rclk || name == wclk"]
    set macro_data_pins [get_pins -of_objects $macros -filter "direction == input && name != rclk && name != wclk"]
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    set groups {}
    foreach clock {clk ring_clk} {
        set starts [all_registers -clock $clock -clock_pins]
        set ends [all_registers -clock $clock -data_pins]
        if {$clock eq "clk"} {
            set starts [concat $starts $macro_clock_pins]
            set ends [concat $ends $macro_data_pins]
        }
        lappend groups ${clock}_in_to_reg $inputs $ends
        lappend groups ${clock}_reg_to_reg $starts $ends
        lappend groups ${clock}_reg_to_out $starts $outputs
    }
    lappend groups in_to_out $inputs $outputs

    set summary_file $report_dir/${prefix}_timing.rpt
    set summary [open $summary_file w]
    puts $summary [format "%-20s %-6s %-6s %10s  %s" group corner check "slack (ps)" endpoint]
    foreach {corner delay} $checks {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        foreach {group from to} $groups {
            set paths [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner \
                -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                puts $summary [format "%-20s %-6s %-6s %10s" $group $corner $check "no path"]
                continue
            }
            set path [lindex $paths 0]
            puts $summary [format "%-20s %-6s %-6s %10.1f  %s" $group $corner $check \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
            set detail $report_dir/${prefix}_${group}_${corner}_${check}.rpt
            report_checks -from $from -to $to -path_delay $delay -corner $corner -group_path_count 5 \
                -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $detail
            if {[file size $detail] == 0} {
                error "empty timing report $detail"
            }
        }
    }
    close $summary
    set slack_file $report_dir/${prefix}_slack.rpt
    file delete $slack_file
    foreach delay {max min} {
        report_worst_slack -$delay >> $slack_file
        report_tns -$delay >> $slack_file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $slack_file
    puts [read [open $summary_file]]
}

# DATAPATH PADDING
# The alignment shifter and the flit assembler are wide multiplexers whose pins crowd
# M2 and M3, and route-3 left 2,086 of its 2,140 markers among them. Their cells are
# the combinational fan-in of the assembler's registers and the sector register, and
# they get extra sites on both sides in every placement and legalization. Padding is
# a setting of the session, so each stage that legalizes sets it again.
proc datapath_cells {} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match u_flit_assembler.* $name] && ![string match sector_data_reg* $name]} continue
        set data [$inst findITerm D]
        if {$data ne "NULL"} { lappend roots [$data getNet] }
    }
    set cone {}
    set seen {}
    while {[llength $roots]} {
        set roots [lassign $roots net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
            lappend cone $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend roots [$input getNet] }
            }
        }
    }
    return $cone
}

proc pad_datapath {stage} {
    global datapath_padding
    set sites [dict get $datapath_padding $stage]
    set cells [datapath_cells]
    foreach inst $cells {
        dpl::set_padding_inst $inst $sites $sites
    }
    puts "datapath padding: [llength $cells] cells, $sites sites each side for $stage"
}
