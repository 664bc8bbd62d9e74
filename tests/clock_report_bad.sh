#!/bin/bash
# Damaged inputs must each fail the clock report.
set -uo pipefail

flow_dir=${FLOW_DIR:-build/flow}
database=${CLOCK_DB:-$flow_dir/6_final.odb}
placed=$flow_dir/3_2_place.odb
threads=${THREADS:-4}
for file in "$database" "$placed"; do
    if [ ! -r "$file" ]; then
        echo "no database at $file"
        exit 1
    fi
done
work=$(mktemp -d "$flow_dir/clock_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

damage() {
    local name=$1 edit=$2
    cat > "$work/$name.tcl" <<EOF
read_db $database
set block [ord::get_db_block]
$edit
write_db $work/$name.odb
EOF
    openroad -no_init -threads "$threads" -exit "$work/$name.tcl" > "$work/$name.damage.log" 2>&1
}

expect_failure() {
    local name=$1 input=$2 line=$3
    if FLOW_DIR=$flow_dir THREADS=$threads EFFORT=full CLOCK_DB=$input CLOCK_SPEF= CLOCK_CORNER=ff \
        openroad -no_init -threads "$threads" -exit scripts/clock_report.tcl > "$work/$name.log" 2>&1; then
        echo "FAIL $name: the report passed"
        failed=$((failed + 1))
    elif ! grep -q "^FAIL $line" "$work/$name.log"; then
        echo "FAIL $name: the report failed without '$line'"
        failed=$((failed + 1))
    else
        echo "PASS $name: $(grep -m1 "^FAIL $line" "$work/$name.log")"
        passed=$((passed + 1))
    fi
}

# The write clock gate of one data-buffer macro hung on a register's leaf net
damage late_macro '
set gate [$block findInst "u_data_buffer.u_sram_0.u_write_clock_gate.u_icg"]
set leaf NULL
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set leaf $net
        }
    }
    if {$leaf ne "NULL"} break
}
set pin [$gate findITerm CLK]
$pin disconnect
$pin connect $leaf'
expect_failure late_macro "$work/late_macro.odb" "macro offset ff u_data_buffer.u_sram_0.u_macro/wclk"

# One register hung on the root buffer's output, far ahead of the leaves
damage early_register '
set port_net [[$block findBTerm clk] getNet]
set root NULL
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set root [$iterm getInst]
    }
}
set root_net [[$root findITerm Y] getNet]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    set driver NULL
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} break
}
$pin disconnect
$pin connect $root_net'
expect_failure early_register "$work/early_register.odb" "clk skew ff"

# The placed database, which has no clock tree
expect_failure no_tree "$placed" "clk tree ff"

# A database that is not there
expect_failure missing_database "$work/none.odb" database

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
