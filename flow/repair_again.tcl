# SECOND REPAIR ROUND
# The round repairs on the extracted wires and estimates the nets that it changes. Once
# those nets and the nets over its cells were routed again, signoff-11's round read
# setup -26.8 ps at SS against +30.0 ps before its route, with three pins over the slew
# limit. A second round on that database then repairs what the new wires lost. Where the
# first round's own timing met setup and every slew, capacitance and fanout limit, the
# database is copied unchanged.
set out_dir $::env(FLOW_DIR)
set report_dir $out_dir/reports
set first_name $::env(REPAIR_FIRST_NAME)
set first_output $::env(REPAIR_FIRST_OUTPUT)
set round_output $::env(REPAIR_OUTPUT)

set slack_file $report_dir/${first_name}_slack.rpt
if {![file readable $slack_file]} {
    error "no timing report $slack_file of the first round"
}
set handle [open $slack_file]
set text [read $handle]
close $handle
if {![regexp -line {^worst slack max (-?[0-9.]+)$} $text -> setup_slack]} {
    error "$slack_file holds no worst setup slack"
}
set violations [regexp -all -line {\(VIOLATED\)} $text]

set report $report_dir/$::env(REPAIR_NAME)_round.rpt
file delete $report
if {$setup_slack >= 0 && $violations == 0} {
    file copy -force $out_dir/$first_output $out_dir/$round_output
    set summary "$::env(REPAIR_NAME): the first round met setup ($setup_slack ps) and every limit, database copied"
    set handle [open $report w]
    puts $handle $summary
    close $handle
    puts $summary
    exit
}

puts "$::env(REPAIR_NAME): the first round left setup $setup_slack ps and $violations limit misses, a second round runs"
set ::env(REPAIR_INPUT) $first_output
exec openroad -no_init -threads $::env(THREADS) -exit flow/route_repair.tcl >@ stdout 2>@ stderr
