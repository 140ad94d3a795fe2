#!/bin/bash
# Four-state simulation of the hmb_top netlist with its slices in Icarus.
# Usage: xcheck_top.sh WORK_DIR TOP_NETLIST SLICE_NETLIST
set -o pipefail

work=$1
top_netlist=$2
slice_netlist=$3
root=$(cd "$(dirname "$0")/.." && pwd)
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "FAIL xcheck: $*"
  exit 1
}

[ $# -eq 3 ] || fail "usage: xcheck_top.sh WORK_DIR TOP_NETLIST SLICE_NETLIST"
for file in "$top_netlist" "$slice_netlist" "$root/rtl/models/fakeregfile_64x64.sv"; do
  [ -s "$file" ] || fail "missing input $file"
done
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
ls "$models"/asap7sc7p5t_*_RVT_TT_*.v > /dev/null 2>&1 || fail "no cell models in $models"
mkdir -p "$work" || fail "cannot create $work"

# Cell models, read from the platform at run time. It ships RVT models only,
# and the LVT and SLVT cells have the same function under another suffix.
# Flop and latch outputs get 20 ps, so that a clock edge that reaches two
# flops through different numbers of zero-delay tree buffers cannot race.
for vt in R L SL; do
  sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
    -e 's/^(\s*buf) (\(QN?, int_fwire_IQN?\);)/\1 #(0.02) \2/' \
    "$models"/asap7sc7p5t_*_RVT_TT_*.v > "$work/cells_$vt.v" || fail "cannot write cell models"
  if [ $vt != R ]; then
    sed -i '/^primitive/,/^endprimitive/d' "$work/cells_$vt.v"
  fi
done

# OpenROAD names some cells like the net they drive (scan tie cells), which
# Verilog forbids, so such an instance is renamed in the copy simulated here.
for level in top slice; do
  source_file=$top_netlist
  [ $level = slice ] && source_file=$slice_netlist
  awk '
    /^module / { delete wires }
    /^ *wire / { name = $NF == ";" ? $(NF - 1) : $NF; sub(/;$/, "", name); wires[name] = 1 }
    /^ *[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL) [A-Za-z0-9_]+ \(/ && ($2 in wires) { sub(" " $2 " \\(", " " $2 "_cell (") }
    { print }
  ' "$source_file" > "$work/$level.v" || fail "cannot copy $source_file"
done

iverilog -g2012 -o "$work/xcheck.vvp" -s hmb_xcheck_tb \
  "$work/top.v" "$work/slice.v" "$root/rtl/models/fakeregfile_64x64.sv" \
  "$work/cells_R.v" "$work/cells_L.v" "$work/cells_SL.v" "$root/scripts/hmb_xcheck_tb.sv" \
  > "$work/compile.log" 2>&1 || fail "compilation failed, see $work/compile.log"

timeout 1800 vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 30 minutes, see $work/run.log"
result=$(grep -E '^(PASS|FAIL) xcheck:' "$work/run.log")
[ -n "$result" ] || fail "simulation ended without a result (exit $status), see $work/run.log"
echo "$result"
[ $status -eq 0 ] && [[ $result == PASS* ]]
