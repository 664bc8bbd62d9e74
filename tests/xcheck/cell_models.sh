#!/bin/sh
set -eu
out=$1
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

files=$(ls "$models"/asap7sc7p5t_*_RVT_TT_*.v 2>/dev/null || true)
if [ "$(echo "$files" | wc -w)" -ne 5 ]; then
  echo "cell models: expected five RVT model files in $models"
  exit 1
fi

# The kit models only its RVT cells. The L and SL cells have the same
# functions, so each flavour gets a renamed copy.
# Flop outputs get a 10 ps delay. With zero-delay cells, a flop behind a clock
# gate or a deeper clock buffer sees its edge a few events late and would take
# the data that an earlier flop has just launched.
mkdir -p "$(dirname "$out")"
for flavour in L SL; do
  for file in $files; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/' "$file"
  done
done > "$out.$$"
mv "$out.$$" "$out"
