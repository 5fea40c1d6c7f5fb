#!/bin/bash
# Four-state runs of tests/four_state from an all-unknown start, one for each order of the resets, in Poppy.
# RTL_DIR may point at another copy of the RTL.
set -u
cd "$(dirname "$0")/.."
RTL_DIR=${RTL_DIR:-rtl}
OUT=${OUT:-build/four_state}
mkdir -p "$OUT"

# the kit's clock gate model, read where the kit keeps it
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
  echo tb/models/memory_preload.sv
  echo tb/models/fakeram_256x64.v
  echo tb/models/fakeram_256x128.v
  echo tb/models/fakeram7_256x32.v
  echo "-v $cells"
  ls "$RTL_DIR"/*.v
  echo tests/four_state/four_state_tb.sv
} > "$OUT/files.f"

status=0
for order in core csr both; do
  poppy sim -f "$OUT/files.f" --timescale 1ns/1ps --top four_state_tb +order=$order +ram_x > "$OUT/$order.log" 2>&1
  if grep -q "FOUR STATE PASS" "$OUT/$order.log"; then
    echo "$order: pass"
  else
    echo "$order: FAIL"
    grep -m 5 "ERROR\|FAIL\|rror" "$OUT/$order.log"
    status=1
  fi
done
exit $status
