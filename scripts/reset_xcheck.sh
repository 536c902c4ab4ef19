#!/usr/bin/env bash
# usage: scripts/reset_xcheck.sh [plusargs]
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# CELL MODELS
# The kit models only the RVT flavour. The LVT and SLVT cells behave alike,
# so run-time copies with the modules renamed serve for them.
models=("$cells"/asap7sc7p5t_*_RVT_TT_*.v)
for flavour in L SL; do
  for model in "${models[@]}"; do
    copy=$out/$(basename "$model" .v)_$flavour.v
    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$model" \
      | sed -E "s/(_ASAP7_75t_)R\b/\1$flavour/g" > "$copy"
  done
done

for netlist in build/ddf_top/1_synth.v build/ddf_sig/1_synth.v build/ddf_bank/1_synth.v; do
  [ -f "$netlist" ] || { echo "XCHECK FAIL: $netlist is missing"; exit 1; }
done

iverilog -g2012 -o "$out/sim" -s ddf_xcheck_tb tb/ddf_xcheck_tb.v \
  build/ddf_top/1_synth.v build/ddf_sig/1_synth.v build/ddf_bank/1_synth.v \
  rtl/sim/fakeram_256x64.sv rtl/sim/fakeram7_64x256.sv \
  "${models[@]}" "$out"/*_L.v "$out"/*_SL.v > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; echo "XCHECK FAIL: the netlists did not build"; exit 1; }

timeout 600 vvp -n "$out/sim" "$@" | tee "$out/run.log"
grep -q '^XCHECK PASS$' "$out/run.log"
