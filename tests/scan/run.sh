#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
database=${1:-build/flow/3_2_place.odb}
out=${2:-build/checks/scan}
netlist=${3:-$out/$(basename "$database" .odb).v}
threads=${THREADS:-4}
mkdir -p "$out"

for tool in openroad iverilog vvp; do
  if ! command -v $tool >/dev/null; then
    echo "SCAN FAIL: $tool is missing"
    exit 1
  fi
done

# NETLIST AND CHAIN TABLE
start=$(date +%s)
rm -f "$out/chains.txt"
if ! SCAN_DB=$database SCAN_OUT=$out timeout 900 openroad -no_init -threads "$threads" -exit \
     tests/scan/chains.tcl > "$out/chains.log" 2>&1; then
  grep "^scan:\|ERROR" "$out/chains.log" | head -20
  echo "SCAN FAIL: the chains of $database could not be traced"
  exit 1
fi
grep "^scan:" "$out/chains.log"

for file in "$netlist" "$out/chains.txt" model/fakeregfile_128x64.sv tests/scan/scan_tb.sv; do
  if [ ! -r "$file" ]; then
    echo "SCAN FAIL: cannot read $file"
    exit 1
  fi
done
if ! sh tests/xcheck/cell_models.sh "$out/asap7_cells.v"; then
  echo "SCAN FAIL: no cell models"
  exit 1
fi

# SHIFT SIMULATION
if ! timeout 600 iverilog -g2012 -o "$out/scan.vvp" -s scan_tb "$netlist" "$out/asap7_cells.v" \
     model/fakeregfile_128x64.sv tests/scan/scan_tb.sv > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | head -20
  echo "SCAN FAIL: the compile failed"
  exit 1
fi

timeout 1800 vvp -n "$out/scan.vvp" +chains="$out/chains.txt" > "$out/run.log" 2>&1
status=$?
grep -v "\$finish called" "$out/run.log"
echo "scan: $netlist, $(( $(date +%s) - start )) s"
if [ $status -eq 124 ]; then
  echo "SCAN FAIL: the simulation timed out"
  exit 1
elif [ $status -ne 0 ]; then
  echo "SCAN FAIL: vvp exited with $status"
  exit 1
fi
grep -q "^SCAN PASS" "$out/run.log" && ! grep -q "FAIL" "$out/run.log"
