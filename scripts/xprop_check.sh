#!/usr/bin/env bash
# Four-state Icarus simulation of the RTL: control outputs known after reset
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/xprop}
shift || true
mkdir -p "$out"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
iverilog -g2012 -o "$out/xprop.vvp" -s reuss_fec_xprop_tb \
  tests/xprop/ICGx2_ASAP7_75t_L.v tb/fakeram7_64x256.sv $files tests/xprop/reuss_fec_xprop_tb.sv \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "XPROP FAIL: compile"; exit 1; }
vvp -n "$out/xprop.vvp" "$@" | tee "$out/run.log"
tail -n 3 "$out/run.log" | grep -qx "XPROP PASS"
