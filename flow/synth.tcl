yosys -import
source flow/settings.tcl

# SETTINGS
set clock_period_ps 1176
set slvt_share_limit 0.25
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

set out_dir $::env(FLOW_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set hierarchical [expr {[info exists ::env(SYNTH_HIERARCHICAL)] && $::env(SYNTH_HIERARCHICAL)}]

# LIBRARIES
set map_libs [cell_libs SS]
foreach lib [concat $map_libs [list $macro_lib]] {
    read_liberty -lib $lib
}

# ELABORATION
# read_slang inlines every module unless asked to keep them.
set slang_args [expr {$hierarchical ? "--keep-hierarchy" : ""}]
read_slang --top $design_top {*}$slang_args {*}$::env(FLOW_FILES)
hierarchy -check -top $design_top

# Assertions and prints are for simulation only
chformal -remove
delete t:\$check t:\$print

# GENERIC SYNTHESIS
# The stock synth techmap is used, never the platform adder map.
if {$hierarchical} {
    synth -top $design_top -run :fine
} else {
    synth -top $design_top -flatten -run :fine
}
synth -top $design_top -noabc -run fine:check
opt -purge

# FLOP NAMES
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# FLOP MAPPING
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex [cell_libs SS LVT] end] {*}$dont_use_args
opt

# LOGIC MAPPING
setundef -zero
set liberty_args {}
foreach lib $map_libs {
    lappend liberty_args -liberty $lib
}
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
abc -script flow/abc.script -D $clock_period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# TIES AND PASS-THROUGHS
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# REPORTS
set stat_args {}
foreach lib [concat $map_libs [list $macro_lib]] {
    lappend stat_args -liberty $lib
}
if {$hierarchical} {
    tee -o $report_dir/synth_units.rpt stat {*}$stat_args
    return
}
tee -o $report_dir/synth_check.rpt check
tee -o $report_dir/synth_stat.rpt stat {*}$stat_args
check -assert -mapped

# Vt mix, counted on standard cells
set cell_count 0
set slvt_count 0
foreach cell [split [string trim [tee -q -s result.string select -list -module $design_top t:*_ASAP7_75t_*]] "\n"] {
    incr cell_count
}
foreach cell [split [string trim [tee -q -s result.string select -list -module $design_top t:*_ASAP7_75t_SL]] "\n"] {
    if {$cell ne ""} { incr slvt_count }
}
set slvt_share [expr {double($slvt_count) / $cell_count}]
set handle [open $report_dir/synth_vt.rpt w]
puts $handle [format "cells %d slvt %d share %.3f limit %.2f" $cell_count $slvt_count $slvt_share $slvt_share_limit]
close $handle
if {$slvt_share > $slvt_share_limit} {
    error [format "SLVT share %.3f is over %.2f" $slvt_share $slvt_share_limit]
}

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
