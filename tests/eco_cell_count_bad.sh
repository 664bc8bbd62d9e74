#!/bin/bash
# Damaged copies of the base database must each fail the ECO cell count.
set -uo pipefail

flow_dir=${FLOW_DIR:-build/flow}
database=${ECO_BASE_DB:-$flow_dir/6_final.odb}
threads=${THREADS:-4}
if [ ! -r "$database" ]; then
    echo "no database at $database"
    exit 1
fi
work=$(mktemp -d "$flow_dir/count_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

damage() {
    local name=$1 edit=$2
    cat > "$work/$name.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
set cells {}
foreach inst [\$block getInsts] {
    set master [\$inst getMaster]
    if {![\$master isBlock] && [\$master getType] ne "CORE_SPACER"} { lappend cells \$inst }
}
set share [expr {int(ceil(0.03 * [llength \$cells]))}]
$edit
write_db $work/$name.odb
TCL
    openroad -no_init -threads "$threads" -exit "$work/$name.tcl" > "$work/$name.damage.log" 2>&1
}

expect_failure() {
    local name=$1 input=$2 line=$3
    if ECO_BASE_DB=$database ECO_DB=$input \
        openroad -no_init -threads "$threads" -exit scripts/eco_cell_count.tcl > "$work/$name.log" 2>&1; then
        echo "FAIL $name: the count passed"
        failed=$((failed + 1))
    elif ! grep -q "^FAIL $line" "$work/$name.log"; then
        echo "FAIL $name: the count failed without '$line'"
        failed=$((failed + 1))
    else
        echo "PASS $name: $(grep -m1 "^FAIL $line" "$work/$name.log")"
        passed=$((passed + 1))
    fi
}

# 3% of the standard cells, rounded up, one site to the east
damage moved_cells '
foreach inst [lrange $cells 0 [expr {$share - 1}]] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
}'
expect_failure moved_cells "$work/moved_cells.odb" "cells added and moved"

# 3% of the standard cells, rounded up, added as buffers
damage added_cells '
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < $share} {incr index} {
    odb::dbInst_create $block $buffer added_buffer_$index
}'
expect_failure added_cells "$work/added_cells.odb" "cells added and moved"

# A database that is not there
expect_failure missing_database "$work/none.odb" database

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
