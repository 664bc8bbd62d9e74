#!/bin/bash
# Damaged copies of the base database must each fail the clock comparison.
set -uo pipefail

flow_dir=${FLOW_DIR:-build/flow}
database=${CLOCK_BASE_DB:-$flow_dir/6_final.odb}
threads=${THREADS:-4}
if [ ! -r "$database" ]; then
    echo "no database at $database"
    exit 1
fi
work=$(mktemp -d "$flow_dir/compare_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

damage() {
    local name=$1 edit=$2
    cat > "$work/$name.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
proc clock_buffer {block} {
    foreach net [\$block getNets] {
        if {[\$net getSigType] ne "CLOCK"} continue
        foreach iterm [\$net getITerms] {
            set inst [\$iterm getInst]
            if {[\$iterm isOutputSignal] && [string match BUF* [[\$inst getMaster] getName]]} {
                return \$inst
            }
        }
    }
    error "no clock buffer"
}
$edit
write_db $work/$name.odb
TCL
    openroad -no_init -threads "$threads" -exit "$work/$name.tcl" > "$work/$name.damage.log" 2>&1
}

expect_failure() {
    local name=$1 input=$2 line=$3
    if CLOCK_BASE_DB=$database CLOCK_ECO_DB=$input \
        openroad -no_init -threads "$threads" -exit scripts/clock_compare.tcl > "$work/$name.log" 2>&1; then
        echo "FAIL $name: the comparison passed"
        failed=$((failed + 1))
    elif ! grep -q "^FAIL $line" "$work/$name.log"; then
        echo "FAIL $name: the comparison failed without '$line'"
        failed=$((failed + 1))
    else
        echo "PASS $name: $(grep -m1 "^FAIL $line" "$work/$name.log")"
        passed=$((passed + 1))
    fi
}

# A clock buffer one site to the east
damage moved_buffer '
set inst [clock_buffer $block]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y'
expect_failure moved_buffer "$work/moved_buffer.odb" "clock cells"

# A clock buffer swapped for another size
damage resized_buffer '
set inst [clock_buffer $block]
set size [expr {[[$inst getMaster] getName] eq "BUFx4_ASAP7_75t_L" ? "BUFx6f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
$inst swapMaster [[ord::get_db] findMaster $size]'
expect_failure resized_buffer "$work/resized_buffer.odb" "clock cells"

# A register moved from its leaf net to the net of another clock buffer
damage other_leaf '
set inst [clock_buffer $block]
set leaf [[$inst findITerm Y] getNet]
foreach register [$block getInsts] {
    if {![string match SDFH* [[$register getMaster] getName]]} continue
    set pin [$register findITerm CLK]
    if {[$pin getNet] ne "NULL" && [$pin getNet] ne $leaf} break
}
$pin disconnect
$pin connect $leaf'
expect_failure other_leaf "$work/other_leaf.odb" "tree nets"

# A database that is not there
expect_failure missing_database "$work/none.odb" database

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
