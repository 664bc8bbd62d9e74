#!/bin/bash
# Damaged copies of a database must each fail the Vt mix, and the database itself must pass.
set -uo pipefail

flow_dir=${FLOW_DIR:-build/flow}
database=${VT_DB:-$flow_dir/6_final.odb}
threads=${THREADS:-4}
if [ ! -r "$database" ]; then
    echo "no database at $database"
    exit 1
fi
work=$(mktemp -d "$flow_dir/vt_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

vt_mix() {
    VT_DB=$1 openroad -no_init -threads "$threads" -exit scripts/vt_mix.tcl > "$work/$2.log" 2>&1
}

# A damage that cannot be made fails its case, since the check would then be run on nothing.
damage() {
    local name=$1 edit=$2
    cat > "$work/$name.tcl" <<TCL
read_db $database
set work $work
set block [ord::get_db_block]
set cells {}
foreach inst [\$block getInsts] {
    set master [\$inst getMaster]
    if {![\$master isBlock] && [\$master getType] ni {CORE_SPACER CORE_WELLTAP}} { lappend cells \$inst }
}
$edit
TCL
    if ! openroad -no_init -threads "$threads" -exit "$work/$name.tcl" > "$work/$name.damage.log" 2>&1; then
        echo "FAIL $name: the damage could not be made"
        tail -n 5 "$work/$name.damage.log"
        failed=$((failed + 1))
        return 1
    fi
    grep "^damage:" "$work/$name.damage.log"
}

expect_pass() {
    local name=$1 input=$2
    if ! vt_mix "$input" "$name"; then
        echo "FAIL $name: the check failed, $(grep -m1 "^FAIL" "$work/$name.log")"
        failed=$((failed + 1))
    elif ! grep -q "^PASS slvt_share" "$work/$name.log"; then
        echo "FAIL $name: the check passed without a result line"
        failed=$((failed + 1))
    else
        echo "PASS $name: $(grep -m1 "^PASS slvt_share" "$work/$name.log")"
        passed=$((passed + 1))
    fi
}

expect_failure() {
    local name=$1 input=$2 line=$3
    if vt_mix "$input" "$name"; then
        echo "FAIL $name: the check passed, $(grep -m1 "^PASS" "$work/$name.log")"
        failed=$((failed + 1))
    elif ! grep -q "^FAIL $line" "$work/$name.log"; then
        echo "FAIL $name: the check failed without '$line'"
        tail -n 5 "$work/$name.log"
        failed=$((failed + 1))
    else
        echo "PASS $name: $(grep -m1 "^FAIL $line" "$work/$name.log")"
        passed=$((passed + 1))
    fi
}

expect_pass unmodified "$database"

# LVT cells swapped to their SLVT twins, up to exactly 25% and then one cell over
damage slvt_swap '
proc swap_one {inst} {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} { return 0 }
    set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
    return [expr {$twin ne "NULL" && [$inst swapMaster $twin]}]
}
set slvt 0
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}
set at_limit [expr {[llength $cells] / 4}]
set swapped 0
foreach inst $cells {
    if {$slvt >= $at_limit} break
    if {[swap_one $inst]} {
        incr slvt
        incr swapped
    }
}
if {$slvt != $at_limit} { error "$slvt SLVT cells, not $at_limit" }
write_db $work/at_limit.odb
puts "damage: $swapped cells swapped, $slvt SLVT of [llength $cells]"

foreach inst $cells {
    if {[swap_one $inst]} {
        incr slvt
        break
    }
}
if {$slvt != $at_limit + 1} { error "no LVT cell left to swap" }
write_db $work/over_limit.odb
puts "damage: one more swapped, $slvt SLVT of [llength $cells]"
' && {
    expect_pass at_limit "$work/at_limit.odb"
    expect_failure over_limit "$work/over_limit.odb" slvt_share
}

# A cell whose master has no Vt suffix
damage unknown_master '
set library [odb::dbLib_create [ord::get_db] unknown_library [[ord::get_db] getTech]]
set master [odb::dbMaster_create $library PLAIN_BUFFER]
$master setType CORE
$master setWidth 216
$master setHeight 270
$master setFrozen
odb::dbInst_create $block $master unknown_cell
write_db $work/unknown_master.odb
puts "damage: unknown_cell of PLAIN_BUFFER added"
' && expect_failure unknown_master "$work/unknown_master.odb" unknown_masters

# Every standard cell removed
damage no_cells '
foreach inst $cells { odb::dbInst_destroy $inst }
write_db $work/no_cells.odb
puts "damage: [llength $cells] standard cells removed"
' && expect_failure no_cells "$work/no_cells.odb" cells

# A database that is not there
expect_failure missing_database "$work/none.odb" database

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 6 ]
