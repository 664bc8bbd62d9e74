#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/1_synth.v}
out=${2:-build/checks/xcheck_bad}
mkdir -p "$out"

# A copy in which the sector_valid register's D input is left open, so that it
# never leaves its unknown start value
sed '/ sector_valid_reg (/,/);/ s/\.D([^)]*)/.D()/' "$netlist" > "$out/netlist.v"
if [ "$(diff "$netlist" "$out/netlist.v" | grep -c '^>')" -ne 1 ]; then
  echo "xcheck-bad: the broken copy was not made"
  exit 1
fi

if sh tests/xcheck/run.sh "$out/netlist.v" "$out" > "$out/check.log" 2>&1; then
  echo "xcheck-bad: the four-state check passed on the broken copy"
  exit 1
fi

# The intact register is reset, so it is known from the first checked cycle.
reason="^UNKNOWN at .*, cycle 1 after reset release: sector_valid$"
if ! grep -q "$reason" "$out/check.log"; then
  echo "xcheck-bad: the four-state check failed without reporting sector_valid at the first checked cycle"
  tail -5 "$out/check.log"
  exit 1
fi
grep -m 1 "$reason" "$out/check.log"
echo "xcheck-bad: the four-state check failed on the broken copy, as it must"
