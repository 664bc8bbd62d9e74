#!/bin/bash
# Damaged copies of the placed database must each fail the floorplan check.
set -uo pipefail

flow_dir=${FLOW_DIR:-build/flow}
placed=$flow_dir/3_2_place.odb
threads=${THREADS:-4}
if [ ! -r "$placed" ]; then
    echo "no placed database at $placed"
    exit 1
fi
work=$(mktemp -d "$flow_dir/check_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

damage() {
    local name=$1 edit=$2
    cat > "$work/$name.tcl" <<EOF
read_db $placed
set block [ord::get_db_block]
$edit
write_db $work/$name.odb
EOF
    openroad -no_init -threads "$threads" -exit "$work/$name.tcl" > "$work/$name.damage.log" 2>&1
}

expect_failure() {
    local name=$1 database=$2 line=$3
    if FLOORPLAN_DB=$database openroad -no_init -threads "$threads" -exit scripts/floorplan_check.tcl > "$work/$name.log" 2>&1; then
        echo "FAIL $name: the check passed"
        failed=$((failed + 1))
    elif ! grep -q "^FAIL $line" "$work/$name.log"; then
        echo "FAIL $name: the check failed without '$line'"
        failed=$((failed + 1))
    else
        echo "PASS $name: $(grep -m1 "^FAIL $line" "$work/$name.log")"
        passed=$((passed + 1))
    fi
}

# A header-queue macro pulled 5 um off the north edge
damage moved_macro '
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *header_queue* [$inst getName]]} {
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setLocation [lindex $location 0] [expr {[lindex $location 1] - 5000}]
        break
    }
}'
expect_failure moved_macro "$work/moved_macro.odb" macros_north

# A standard cell dropped into the middle of the keep-out
damage cell_in_keepout '
set core [$block getCoreArea]
set x [expr {[$core xMin] + round(0.55 * [$core dx]) + 12000}]
set y [expr {[$core yMax] - round([$core dy] / 3.0) - 12000}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
        $inst setLocation $x $y
        break
    }
}'
expect_failure cell_in_keepout "$work/cell_in_keepout.odb" keepout_cells

# A database that is not there
expect_failure missing_database "$work/none.odb" database

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
