#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

# Files in the optional folder replace the RTL files of the same name
override=${1:-}
out=${override:-build/tb}/xcheck
mkdir -p "$out"

files=""
for file in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
  name=$(basename "$file")
  if [ -n "$override" ] && [ -f "$override/$name" ]; then
    files="$files $override/$name"
  else
    files="$files $file"
  fi
done

if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
  echo "xcheck: iverilog or vvp is missing"
  exit 1
fi

if ! timeout 1800 iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb $files model/fakeregfile_128x64.sv tb/kit_cells.sv \
     tests/xcheck/xcheck_tb.sv > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" | head -20
  echo "xcheck: the compile failed"
  exit 1
fi

timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
if [ $status -ne 0 ]; then
  echo "xcheck: vvp exited with $status"
  exit 1
fi
if grep -q "XCHECK FAIL" "$out/run.log" || ! grep -q "XCHECK PASS" "$out/run.log"; then
  exit 1
fi
