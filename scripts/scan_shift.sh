#!/bin/bash
# Scan shift simulation of the slice, or of the die with the top's netlist
#   scripts/scan_shift.sh OUT_DIR SLICE SLICE_CHAINS [TOP TOP_CHAINS]
# SLICE and TOP are netlists (.v) or placed databases (.odb), and the chain
# files are the stitching reports (reports/scan_chains.txt of each level).
set -euo pipefail

if [[ $# -ne 3 && $# -ne 5 ]]; then
  echo "usage: $0 OUT_DIR SLICE SLICE_CHAINS [TOP TOP_CHAINS]" >&2
  exit 2
fi
out=$1
mkdir -p "$out"
for tool in yosys iverilog vvp; do
  command -v $tool >/dev/null || { echo "scan: $tool is not installed" >&2; exit 1; }
done
for file in "${@:2}"; do
  [[ -s $file ]] || { echo "scan: $file is missing or empty" >&2; exit 1; }
done

# Each netlist that is simulated is left in OUT_DIR, a database written out
# as Verilog first. Filler and decap cells of a finished database have no
# simulation model and no pins, so they are left out.
netlist() {
  local input=$1 name=$2
  if [[ $input == *.odb ]]; then
    rm -f "$out/$name.v"
    echo "read_db $input
write_verilog -remove_cells {FILLER* DECAP*} $out/$name.v" > "$out/$name.tcl"
    openroad -no_init -exit -threads 2 "$out/$name.tcl" > "$out/$name.log" 2>&1
  elif [[ $(realpath "$input") != $(realpath -m "$out/$name.v") ]]; then
    cp "$input" "$out/$name.v"
  fi
  [[ -s $out/$name.v ]] || { echo "scan: no netlist from $input" >&2; exit 1; }
  echo "$out/$name.v"
}

# chain lengths: chain k of the die is chain k of each slice and then the
# top's chain k
lengths() {
  local chains=$1
  local found
  found=$(grep -c '^chain [0-7] length [0-9]* ' "$chains" || true)
  if [[ $found -ne 8 ]]; then
    echo "scan: $chains gives $found of 8 chains" >&2
    exit 1
  fi
  sed -n 's/^chain \([0-7]\) length \([0-9]*\) .*/\1 \2/p' "$chains"
}
declare -a length
slice_lengths=$(lengths "$3")
while read -r k n; do
  length[$k]=$n
done <<< "$slice_lengths"

slice=$(netlist "$2" hmb_slice)
sources=("$slice")
dut=hmb_slice
if [[ $# -eq 5 ]]; then
  top=$(netlist "$4" hmb_top)
  copies=$(grep -c '^ *hmb_slice ' "$top" || true)
  if [[ $copies -ne 8 ]]; then
    echo "scan: $top holds $copies instances of hmb_slice, not 8" >&2
    exit 1
  fi
  top_lengths=$(lengths "$5")
  while read -r k n; do
    length[$k]=$((n + copies * length[$k]))
  done <<< "$top_lengths"
  sources+=("$top")
  dut=hmb_top
fi

# Cell models from the kit's Liberty functions at run time, all three Vt
# flavours. Clock gates come from the testbench's own model, and the
# cells without a function (taps, fill) from the platform's empty modules.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    lib=$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* | head -1)
    reads+="read_liberty -ignore_miss_func $lib; "
  done
done
yosys -q -p "${reads}write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || { tail -5 "$out/cells.log"; echo "scan: no cell models" >&2; exit 1; }

plusargs=()
for k in 0 1 2 3 4 5 6 7; do
  plusargs+=("+length$k=${length[$k]}")
done
echo "scan: $dut, chain lengths ${length[*]}"

# The slice runs in Icarus, which shows an X at scan_out as it is. The die
# has ten times the cells and chains ten times as long, which Icarus would
# take hours over, so it runs in Verilator with the slice compiled once
# for its eight copies.
start=$(date +%s)
sources=(tb/scan/hmb_scan_tb.sv tb/scan/clock_gates.sv rtl/models/fakeregfile_64x64.sv
  "$out/cells.v" "$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v" "${sources[@]}")
if [[ $dut == hmb_slice ]]; then
  iverilog -g2012 -DSCAN_DUT=$dut -s hmb_scan_tb -o "$out/scan.vvp" "${sources[@]}" \
    > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "scan: compile failed" >&2; exit 1; }
  simulation=(vvp -n "$out/scan.vvp")
else
  command -v verilator >/dev/null || { echo "scan: verilator is not installed" >&2; exit 1; }
  printf '`verilator_config\nno_inline -module "hmb_slice"\n' > "$out/scan.vlt"
  # The C++ is compiled without optimization, which builds the die in 12
  # minutes and shifts in 2, against 27 and 1 at the default -Os.
  verilator --binary --timing --timescale 1ns/1ps -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY \
    -DSCAN_DUT=$dut --top-module hmb_scan_tb -Mdir "$out/obj" \
    "$out/scan.vlt" "${sources[@]}" > "$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log"; echo "scan: compile failed" >&2; exit 1; }
  simulation=("$out/obj/Vhmb_scan_tb")
fi
compiled=$(date +%s)
timeout 7200 "${simulation[@]}" "${plusargs[@]}" > "$out/scan.log" 2>&1 || true
finished=$(date +%s)
grep -E '^(chain|SCAN)' "$out/scan.log" || tail -5 "$out/scan.log"
echo "scan: compile $((compiled - start)) s, shift $((finished - compiled)) s"
grep -q '^SCAN PASS' "$out/scan.log"
