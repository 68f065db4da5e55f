#!/usr/bin/env bash
# Scan shift simulation of a stitched database through every chain
# usage: flow/scan_shift.sh OUT_DIR ODB [NETLIST] [plusargs...]
# CHAINS_REPORT names the clock-tree stage's chains.rpt, which the traced chains must then match.
set -euo pipefail
out=$1
odb=$2
shift 2
netlist=$out/aqp.v
if [[ $# -gt 0 && $1 != +* ]]; then
  netlist=$1
  shift
fi
mkdir -p "$out"

# Chains and netlist from the database
TMPDIR=/tmp openroad -no_splash -python -exit tests/scan_shift/chains.py "$odb" "$out/chains.txt" "$out/aqp.v" \
  ${CHAINS_REPORT:-} 2>&1 | tee "$out/chains.log"

# Kit cell models for LVT, SLVT and RVT names, made at run time from the platform's RVT files.
# Flop outputs get 50 ps of delay, because with zero-delay models a flop behind more clock
# buffers than its neighbour would take the neighbour's new value in the same time step.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
for vt in L SL R; do
  cat $cells/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    $cells/empty.v \
    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e "s/^\(\s*\)buf (\(QN\?\), int_fwire_IQN\?);/\1buf #0.05 (\2, int_fwire_I\2);/" > "$out/cells_$vt.v"
done

iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  tests/scan_shift/scan_shift_tb.sv tests/scan_shift/fakeram_256x128.v \
  "$out/cells_L.v" "$out/cells_SL.v" "$out/cells_R.v" "$netlist" 2>&1 | tee "$out/compile.log"
timeout 30m vvp -n "$out/scan_shift.vvp" +chains="$out/chains.txt" "$@" | tee "$out/run.log"
grep -q "^SCAN SHIFT PASS" "$out/run.log"
