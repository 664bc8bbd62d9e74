#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/1_synth.v}
out=${2:-build/checks/xcheck}
mkdir -p "$out"

for tool in iverilog vvp; do
  if ! command -v $tool >/dev/null; then
    echo "XCHECK FAIL: $tool is missing"
    exit 1
  fi
done
for file in "$netlist" model/fakeregfile_128x64.sv tests/xcheck/xcheck_tb.sv; do
  if [ ! -r "$file" ]; then
    echo "XCHECK FAIL: cannot read $file"
    exit 1
  fi
done
if ! sh tests/xcheck/cell_models.sh "$out/asap7_cells.v"; then
  echo "XCHECK FAIL: no cell models"
  exit 1
fi

start=$(date +%s)
if ! timeout 600 iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb "$netlist" "$out/asap7_cells.v" \
     model/fakeregfile_128x64.sv tests/xcheck/xcheck_tb.sv > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | head -20
  echo "XCHECK FAIL: the compile failed"
  exit 1
fi

timeout 900 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
echo "xcheck: $netlist, $(( $(date +%s) - start )) s"
if [ $status -eq 124 ]; then
  echo "XCHECK FAIL: the simulation timed out"
  exit 1
elif [ $status -ne 0 ]; then
  echo "XCHECK FAIL: vvp exited with $status"
  exit 1
fi
grep -q "^XCHECK PASS" "$out/run.log" && ! grep -q "^XCHECK FAIL" "$out/run.log"
