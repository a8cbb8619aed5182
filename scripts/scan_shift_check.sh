#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist through every chain (Icarus).
# Usage: scan_shift_check.sh DATABASE OUTPUT [--cut-chain]
set -euo pipefail
cd "$(dirname "$0")/.."

database=$1
out=$2
cut=${3:-}
mkdir -p "$out"
test -f "$database" || { echo "SCAN FAIL: no database $database"; exit 1; }

# Netlist without physical-only cells
cat > "$out/write_netlist.tcl" <<TCL
read_db $database
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/netlist.v
TCL
openroad -exit -no_init "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1

# The kit's behavioural models exist for RVT only, and the Vt flavours share
# their functions, so every cell is simulated as its RVT twin.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$out/netlist.v" > "$out/netlist_rvt.v"

# A cut chain, to see the check fail
if [ "$cut" = "--cut-chain" ]; then
  sed -i '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' "$out/netlist_rvt.v"
fi

models=$FLOW_HOME/platforms/asap7/verilog/stdcell
iverilog -g2012 -o "$out/shift.vvp" -s scan_shift_tb \
  "$models"/asap7sc7p5t_AO_RVT_TT_201020.v "$models"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  "$models"/asap7sc7p5t_OA_RVT_TT_201020.v "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  "$models"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v tb/fakeram7_64x256.sv \
  "$out/netlist_rvt.v" tests/scan/scan_shift_tb.sv > "$out/compile.log" 2>&1 \
  || { tail -n 20 "$out/compile.log"; echo "SCAN FAIL: compile"; exit 1; }
vvp -n "$out/shift.vvp" | tee "$out/run.log"
grep -qx "SCAN PASS" "$out/run.log"
