set database $::env(SCAN_DB)
set out_dir $::env(SCAN_OUT)
if {![file readable $database]} {
    puts "scan: cannot read $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# NETLIST
# Physical-only cells have no simulation model and no signal pins.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
set netlist $out_dir/[file rootname [file tail $database]].v
write_verilog -remove_cells $physical $netlist

# CHAIN TRACE
# Each chain is followed back from its scan output, through buffers and
# inverters, from flop to flop until a scan input, counting the inversions.
proc source_of {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            return [list flop $inst $inversions]
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return [list cell "[$inst getName] ($master)" $inversions]
        }
        if {[string match *INV* $master]} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list open "" $inversions]
}

set flop_count [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDF*]]
set report [open $out_dir/chains.txt w]
set faults 0
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out*}]]
set on_chains 0
for {set index 0} {$index < $chains} {incr index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set length 0
    set inversions 0
    set fault ""
    while 1 {
        lassign [source_of $net] kind source stage_inversions
        incr inversions $stage_inversions
        if {$kind eq "flop"} {
            incr length
            incr inversions
            set net [[$source findITerm SI] getNet]
            if {$length > $flop_count} {
                set fault "loops"
                break
            }
            continue
        }
        if {$kind ne "port" || $source ne "scan_in\[$index\]"} {
            set fault "starts at $kind $source after $length flops"
        }
        break
    }
    if {$fault ne ""} {
        puts "scan: chain $index $fault"
        incr faults
        continue
    }
    incr on_chains $length
    puts $report "$index $length $inversions"
}
close $report

if {$chains == 0} {
    puts "scan: no scan_out port"
    exit 1
}
if {$on_chains != $flop_count} {
    puts "scan: the chains hold $on_chains of $flop_count scan flops"
    incr faults
}
if {$faults} {
    exit 1
}
puts "scan: $chains chains traced through all $flop_count scan flops"
puts "scan: netlist $netlist"
