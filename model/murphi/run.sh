#!/bin/bash
set -euo pipefail

name=$1
model=$2
expect=$3                      # pass, or the error text that the run must end with
shift 3

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}

command -v rumur >/dev/null || { echo "$name: FAIL, rumur is not installed (apt-get install rumur)"; exit 1; }
mkdir -p "$out"

# CONFIGURATION
cp "$here/$model.m" "$out/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: [^;]*;" "$out/$name.m" || { echo "$name: FAIL, no constant $constant in $model.m"; exit 1; }
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$out/$name.m"
done

# BUILD
rumur --threads "$threads" --deadlock-detection stuck --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1 \
  || { cat "$out/$name.rumur.log"; echo "$name: FAIL, rumur did not generate the checker"; exit 1; }
cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
  || { echo "$name: FAIL, the checker did not compile"; exit 1; }

# RUN
start=$(date +%s)
set +e
timeout "$limit" "$out/$name" > "$out/$name.full.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
grep -v -e 'states explored in' -e 'liveness constraints proved' "$out/$name.full.log" > "$out/$name.log" || true
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | head -n 1 || true)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s"
  exit 1
fi

# VERDICT
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "$name: PASS, $states, $seconds s"
    exit 0
  fi
  grep -m 1 -A 2 'error trace for the error' "$out/$name.log" || true
  echo "$name: FAIL, see $out/$name.log"
  exit 1
fi

if [ "$status" -ne 0 ] && grep -A 2 'error trace for the error' "$out/$name.log" | grep -q -F "$expect"; then
  echo "$name: PASS, fails as intended ($expect), $states, $seconds s"
  exit 0
fi
echo "$name: FAIL, expected the error \"$expect\", see $out/$name.log"
exit 1
