#!/bin/bash
# Scan shift simulation of a routed netlist through every chain, in Poppy.
# Usage: tools/scan_shift.sh [NETLIST [OUT]]. MAP defaults to scan_chains.csv beside the netlist.
set -u
cd "$(dirname "$0")/.."
NETLIST=${1:-${NETLIST:-build/flow/final.v}}
OUT=${2:-${OUT:-build/scan_shift}}
MAP=${MAP:-$(dirname "$NETLIST")/scan_chains.csv}
THREADS=${THREADS:-4}
SEED=${SEED:-1}

for file in "$NETLIST" "$MAP"; do
  if [ ! -s "$file" ]; then
    echo "scan shift: cannot read $file"
    echo "SCAN SHIFT FAIL"
    exit 1
  fi
done
rm -rf "$OUT/cells" "$OUT/chains.txt"
mkdir -p "$OUT/cells"

# The kit ships RVT models only: the LVT and SLVT cells are copies under their own names
kit=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
cells=()
for model in "$kit"/asap7sc7p5t_*_RVT_*.v; do
  cells+=("$model")
  for vt in L SL; do
    copy="$OUT/cells/$(basename "${model/_RVT_/_${vt}VT_}")"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$copy"
    cells+=("$copy")
  done
done

# Chain lengths and inversions from the netlist
tclsh tests/scan_shift/trace_chains.tcl "$NETLIST" "$MAP" "$OUT/chains.txt" "${cells[@]}" tb/models/fakeram*.v \
  > "$OUT/trace.log" 2>&1
trace_status=$?
grep -v "^trace: chain " "$OUT/trace.log"
if [ ! -s "$OUT/chains.txt" ]; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi

{
  for model in "${cells[@]}"; do
    echo "-v $model"
  done
  echo tb/models/memory_preload.sv
  ls tb/models/fakeram*.v
  echo "$NETLIST"
  echo tests/scan_shift/scan_shift_tb.sv
} > "$OUT/files.f"

start=$SECONDS
timeout 900 poppy sim -f "$OUT/files.f" -nospecify --timescale 1ns/1ps --top scan_shift_tb \
  --threads "$THREADS" --build-threads "$THREADS" --seed "$SEED" +chains="$OUT/chains.txt" > "$OUT/sim.log" 2>&1
sim_status=$?
grep -E "^chain |^SCAN SHIFT|rror|FATAL" "$OUT/sim.log" | head -80
echo "scan shift: simulation exit $sim_status after $((SECONDS - start)) s, log in $OUT/sim.log"

if [ $sim_status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$OUT/sim.log"; then
  grep -q "^SCAN SHIFT FAIL" "$OUT/sim.log" || echo "SCAN SHIFT FAIL: the simulation ended without a result"
  exit 1
fi
if [ $trace_status -ne 0 ]; then
  echo "SCAN SHIFT FAIL: the netlist's chains are faulty (see $OUT/trace.log)"
  exit 1
fi
