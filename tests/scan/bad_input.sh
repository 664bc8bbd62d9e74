#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
database=${1:-build/flow/3_2_place.odb}
out=${2:-build/checks/scan_bad}
mkdir -p "$out"

if ! SCAN_DB=$database SCAN_OUT=$out openroad -no_init -threads "${THREADS:-4}" -exit \
     tests/scan/chains.tcl > "$out/chains.log" 2>&1; then
  echo "scan-sim-bad: no netlist from $database"
  exit 1
fi

# A copy with scan_in[5] and scan_in[6] swapped, which must fail on those two
# chains alone
netlist=$out/$(basename "$database" .odb).v
sed -e 's/(scan_in\[5\])/(scan_in[SWAP])/' -e 's/(scan_in\[6\])/(scan_in[5])/' \
    -e 's/(scan_in\[SWAP\])/(scan_in[6])/' "$netlist" > "$out/swapped.v"
if [ "$(diff "$netlist" "$out/swapped.v" | grep -c '^>')" -ne 2 ]; then
  echo "scan-sim-bad: the broken copy was not made"
  exit 1
fi

if sh tests/scan/run.sh "$database" "$out" "$out/swapped.v" > "$out/check.log" 2>&1; then
  echo "scan-sim-bad: the shift simulation passed on the broken copy"
  exit 1
fi
grep "^chain [56]:\|^SCAN" "$out/check.log"
if ! grep -q "^chain 5: FAIL" "$out/check.log" || ! grep -q "^chain 6: FAIL" "$out/check.log" ||
   [ "$(grep -c "^chain [0-9]*: PASS" "$out/check.log")" -ne 14 ]; then
  echo "scan-sim-bad: the shift simulation did not fail on chains 5 and 6 alone"
  exit 1
fi
echo "scan-sim-bad: the shift simulation failed on the swapped chains, as it must"
