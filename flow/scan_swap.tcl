source flow/open.tcl
read_db $out_dir/2_2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_cell]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing"
}

# SWAP
# Every DFFHQN becomes an SDFHx1 under the same name, with SE on scan_en and SI
# left open until the chains are stitched after global placement. Flops with an
# asynchronous reset (the reset synchronizers) have no scan twin and stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name] && ![string match ASYNC_DFF* $master_name]} continue
    if {![string match DFFHQN* $master_name]} {
        lappend kept "[$inst getName] $master_name"
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
check_supplies

set handle [open $report_dir/scan_swap.rpt w]
puts $handle "swapped to $scan_cell: $swapped"
puts $handle "left out: [llength $kept]"
foreach line $kept {
    puts $handle "  $line"
}
close $handle
puts "scan swap: $swapped flops swapped, [llength $kept] left out"

write_db $out_dir/2_3_scan.odb
