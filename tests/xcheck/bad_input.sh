#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
bad=build/tb/xcheck_bad
mkdir -p "$bad"

# A copy of the top in which sector_valid turns unknown after reset
sed 's/^endmodule/  initial @(posedge rst_n) force sector_valid = 1'"'"'bx;\nendmodule/' rtl/flit_packer.sv > "$bad/flit_packer.sv"
if ! grep -q "force sector_valid" "$bad/flit_packer.sv"; then
  echo "bad_input: the broken copy was not made"
  exit 1
fi
if sh tests/xcheck/run.sh "$bad" > "$bad/run.log" 2>&1; then
  echo "bad_input: the four-state check passed on a broken copy"
  exit 1
fi
if ! grep -q "UNKNOWN at" "$bad/run.log"; then
  echo "bad_input: the four-state check failed without reporting an unknown output"
  tail -5 "$bad/run.log"
  exit 1
fi
echo "bad_input: the four-state check failed on the broken copy, as it should"
