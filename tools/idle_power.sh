#!/bin/bash
# Switching activity of the workload's full-load and idle windows on a routed netlist, in Poppy.
# Usage: tools/idle_power.sh [NETLIST [OUT]]. scripts/idle_power.tcl then prices each window.
set -u
cd "$(dirname "$0")/.."
NETLIST=${1:-${NETLIST:-build/flow/final.v}}
OUT=${2:-${OUT:-build/idle_power}}
SEED=${SEED:-1}
TIME_LIMIT=${TIME_LIMIT:-1800}

fail() {
  echo "idle power: $*"
  echo "IDLE POWER FAIL"
  exit 1
}

[ -s "$NETLIST" ] || fail "cannot read the netlist $NETLIST"
mkdir -p "$OUT/cells"
rm -f "$OUT"/*.saif "$OUT"/*.log "$OUT"/*.status "$OUT"/*.exit "$OUT"/*.f "$OUT/windows.txt" "$OUT"/cells/*.v

# Cell models
# The kit ships RVT models only, so the LVT and SLVT cells are renamed copies. The specify blocks go,
# and a plain assign drives each delayed_ copy of an input in place of the timing check that drove it.
# The cells are read as plain modules, because Poppy leaves the cells of a -v library, and so their
# pins, out of the activity file.
kit=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
cat "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v | sed -e '/^`celldefine/d' -e '/^`endcelldefine/d' | awk '
  /^module / { split("", inputs); split("", delayed); timing = 0 }
  /^[ \t]*(input|wire)[ \t]/ {
    line = $0
    sub(/^[ \t]*/, "", line); kind = line; sub(/[ \t].*/, "", kind)
    sub(/^[a-z]+[ \t]+/, "", line); sub(/;.*/, "", line); gsub(/[ \t]/, "", line)
    count = split(line, names, ",")
    for (i = 1; i <= count; i++) {
      if (kind == "input") inputs[names[i]] = 1
      else delayed[names[i]] = 1
    }
  }
  /\/\/ Timing/ { timing = 1; next }
  /^endmodule/ {
    timing = 0
    for (name in inputs)
      if (("delayed_" name) in delayed) printf "\tassign delayed_%s = %s;\n", name, name
  }
  timing { next }
  { print }
' > "$OUT/cells/cells_R.v"
for vt in L SL; do
  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$OUT/cells/cells_R.v" \
    > "$OUT/cells/cells_$vt.v"
done
[ "$(grep -c '^module' "$OUT/cells/cells_R.v")" -gt 100 ] || fail "no cell models from $kit"
if grep -q "specify" "$OUT"/cells/*.v; then
  fail "a specify block is left in the cell models"
fi

# File lists: the bench of the design description (DESIGN_JSON, design.json by default, design_b0.json
# for B0) around its RTL or the netlist, with its defines, at the first clock's period
DESIGN_JSON=${DESIGN_JSON:-design.json}
export DESIGN_JSON
bench=$(python3 -c '
import json, os
design = json.load(open(os.environ["DESIGN_JSON"]))
bench = design["bench"]
defines = (design.get("defines") or []) + (bench.get("defines") or [])
print("\n".join(["+define+" + name for name in dict.fromkeys(defines)]))
print("\n".join(["+incdir+" + folder for folder in bench["inc"]] + bench["files"]))') \
  || fail "cannot read the bench from $DESIGN_JSON"
rtl=$(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ["DESIGN_JSON"]))["files"]))') \
  || fail "cannot read the RTL files from $DESIGN_JSON"
PERIOD_NS=$(python3 -c 'import json, os; print(json.load(open(os.environ["DESIGN_JSON"]))["clocks"][0]["period_ns"])') \
  || fail "cannot read the clock period from $DESIGN_JSON"
{
  ls tb/models/fakeram*.v
  echo "-v $OUT/cells/cells_R.v"
  echo "$rtl"
  echo "$bench"
} > "$OUT/rtl.f"
{
  ls tb/models/fakeram*.v
  # RVT first, since it holds the primitives that every flavour uses
  for vt in R L SL; do
    echo "$OUT/cells/cells_$vt.v"
  done
  echo "$NETLIST"
  echo "$bench"
} > "$OUT/netlist.f"

# Registers start from random values, as in sign-off's gate-level runs; the all-unknown start of the
# final netlist is the four-state test's.
simulate() {
  local name=$1 files=$2
  shift 2
  timeout "$TIME_LIMIT" poppy sim -f "$files" --timescale 1ns/1ps --top scrub_engine_tb \
    --threads 1 --build-threads 1 -initreg "random:$SEED" --status "$OUT/$name.status" --status-ended "$@" \
    +test=workload +period_ns="$PERIOD_NS" > "$OUT/$name.log" 2>&1
  echo $? > "$OUT/$name.exit"
}

figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$OUT/$1.log" | tail -1
}

passed() {
  [ "$(cat "$OUT/$1.exit")" = 0 ] && [ "$(tail -1 "$OUT/$1.log")" = "BENCH PASS" ] \
    && ! grep -q "BENCH FAIL" "$OUT/$1.log"
}

# Windows from the RTL
start=$SECONDS
simulate rtl "$OUT/rtl.f"
passed rtl || fail "the workload fails on the RTL: $(grep -m1 "ERROR\|FAIL\|rror" "$OUT/rtl.log")"
windows=""
for name in full_from_ns full_to_ns idle_from_ns idle_to_ns; do
  value=$(figure rtl $name)
  [[ "$value" =~ ^[0-9]+\.?[0-9]*$ ]] || fail "the RTL run printed no FIGURE $name"
  windows="$windows $value"
done
read -r full_from full_to idle_from idle_to <<< "$windows"
echo "idle power: windows from the RTL, full $full_from to $full_to ns, idle $idle_from to $idle_to ns"

# The whole run, which must pass on the netlist, and one run ending with each window
picoseconds() {
  awk -v ns="$1" 'BEGIN { printf "%d", ns * 1000 + 0.5 }'
}
scope=scrub_engine_tb.dut
simulate bench "$OUT/netlist.f" &
simulate full "$OUT/netlist.f" --activity "$OUT/full.saif" --activity-scope $scope \
  --activity-from "$(picoseconds "$full_from")" -timeout "$(picoseconds "$full_to")" &
simulate idle "$OUT/netlist.f" --activity "$OUT/idle.saif" --activity-scope $scope \
  --activity-from "$(picoseconds "$idle_from")" -timeout "$(picoseconds "$idle_to")" &
wait
echo "idle power: simulations took $((SECONDS - start)) s, logs in $OUT"

passed bench || fail "the workload fails on $NETLIST: $(grep -m1 "ERROR\|FAIL\|rror" "$OUT/bench.log")"
for name in full_from_ns full_to_ns idle_from_ns idle_to_ns; do
  [ "$(figure bench $name)" = "$(figure rtl $name)" ] \
    || fail "FIGURE $name is $(figure bench $name) on the netlist and $(figure rtl $name) on the RTL"
done
echo "idle power: BENCH PASS on $NETLIST, with the RTL's windows"

# A window's run ends by its time limit: it must stop there with no error, and leave its activity
for window in full idle; do
  if ! grep -qx "stopped 0" "$OUT/$window.status" || ! grep -q "^timeout " "$OUT/$window.status"; then
    fail "the $window window's run did not stop cleanly at its end: $(tr '\n' ' ' < "$OUT/$window.status")"
  fi
  if grep -q "ERROR" "$OUT/$window.log"; then
    fail "the $window window's run has errors: $(grep -m1 ERROR "$OUT/$window.log")"
  fi
  [ -s "$OUT/$window.saif" ] || fail "the $window window's run wrote no activity"
done

{
  echo "netlist $NETLIST"
  echo "period_ns $PERIOD_NS"
  echo "full $full_from $full_to $OUT/full.saif"
  echo "idle $idle_from $idle_to $OUT/idle.saif"
} > "$OUT/windows.txt"
ls -l "$OUT"/*.saif | awk '{ printf "idle power: %s, %.1f MB\n", $NF, $5 / 1e6 }'
