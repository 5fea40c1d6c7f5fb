#!/bin/bash
# Four-state runs of tests/four_state from an all-unknown start, one for each order of the resets, in Poppy.
# RTL_DIR may point at another copy of the RTL, and DEFINES names the macros it is read with (SCRUB_B0 for the
# B0 copy). With NETLIST set, the runs take that netlist instead.
set -u
cd "$(dirname "$0")/.."
RTL_DIR=${RTL_DIR:-rtl}
NETLIST=${NETLIST:-}
OUT=${OUT:-build/four_state${NETLIST:+_netlist}}
TIME_LIMIT=${TIME_LIMIT:-1800}
mkdir -p "$OUT"
rm -f "$OUT"/*.log "$OUT"/*.status "$OUT"/*.exit "$OUT/files.f"
kit=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell

if [ -n "$NETLIST" ]; then
  if [ ! -s "$NETLIST" ]; then
    for order in core csr both; do
      echo "$order: FAIL, cannot read the netlist $NETLIST"
    done
    exit 1
  fi

  # The kit ships RVT models only: the LVT and SLVT cells are copies under their own names
  mkdir -p "$OUT/cells"
  rm -f "$OUT"/cells/*.v
  cells=()
  for model in "$kit"/asap7sc7p5t_*_RVT_*.v; do
    cells+=("$model")
    for vt in L SL; do
      copy="$OUT/cells/$(basename "${model/_RVT_/_${vt}VT_}")"
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$copy"
      cells+=("$copy")
    done
  done
  {
    for model in "${cells[@]}"; do
      echo "-v $model"
    done
    echo tb/models/memory_preload.sv
    ls tb/models/fakeram*.v
    echo "$NETLIST"
    echo tests/four_state/four_state_tb.sv
  } > "$OUT/files.f"
  options=(-nospecify +stitched)
  unchecked=", scan_out unchecked on a netlist"
else
  # the kit's clock gate model, read where the kit keeps it
  {
    echo tb/models/memory_preload.sv
    echo tb/models/fakeram_256x64.v
    echo tb/models/fakeram_256x128.v
    echo tb/models/fakeram7_256x32.v
    echo "-v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    ls "$RTL_DIR"/*.v
    echo tests/four_state/four_state_tb.sv
  } > "$OUT/files.f"
  options=()
  for name in ${DEFINES:-}; do
    options+=(-D "$name")
  done
  unchecked=""
fi

# The orders run side by side, JOBS at a time, one thread each
JOBS=${JOBS:-3}
for order in core csr both; do
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  (
    timeout "$TIME_LIMIT" poppy sim -f "$OUT/files.f" "${options[@]}" --timescale 1ns/1ps --top four_state_tb \
      --threads 1 --build-threads 1 --status "$OUT/$order.status" --status-ended +order=$order +ram_x \
      > "$OUT/$order.log" 2>&1
    echo $? > "$OUT/$order.exit"
  ) &
done
wait

status=0
for order in core csr both; do
  log=$OUT/$order.log
  code=$(cat "$OUT/$order.exit" 2>/dev/null || echo none)
  if [ "$code" = 0 ] && grep -qx "FOUR STATE PASS ($order)" "$log" && ! grep -q "FOUR STATE FAIL\|ERROR" "$log"; then
    echo "$order: pass$unchecked"
    continue
  fi
  status=1
  if [ "$code" = 124 ]; then
    echo "$order: FAIL, no result after $TIME_LIMIT s ($log)"
  elif grep -q "^FOUR STATE FAIL" "$log"; then
    echo "$order: FAIL, $(grep -m1 "^FOUR STATE FAIL" "$log" | sed 's/.*: //'), first $(grep -m1 "^ERROR" "$log")$unchecked ($log)"
  else
    echo "$order: FAIL, the simulation ended without a result, exit $code: $(grep -m1 -i "error" "$log") ($log)"
  fi
done
exit $status
