#!/usr/bin/env bash
# Four-state Icarus run of the RTL or a netlist: no control output unknown after reset
# usage: flow/four_state.sh OUT_DIR [NETLIST] [plusargs...]
set -euo pipefail
out=$1
shift
netlist=""
if [[ $# -gt 0 && $1 != +* ]]; then
  netlist=$1
  shift
fi
mkdir -p "$out"

# Kit cell models for LVT, SLVT and RVT names, made at run time from the platform's RVT files.
# Flop outputs get 50 ps of delay, because a flop behind a clock gate is clocked a zero-delay
# step later than its neighbours and would otherwise take their new values.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
for vt in L SL R; do
  cat $cells/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e "s/^\(\s*\)buf (\(QN\?\), int_fwire_IQN\?);/\1buf #0.05 (\2, int_fwire_I\2);/" > "$out/cells_$vt.v"
done
# Both copies share the primitives, which their include guards keep to one definition.

if [[ -n $netlist ]]; then
  sources=("$netlist")
else
  mapfile -t sources < <(python3 flow/design_files.py design.json | tr ' ' '\n')
fi

iverilog -g2012 -gspecify -o "$out/four_state.vvp" -s four_state_tb \
  tests/four_state/four_state_tb.sv tests/four_state/fakeram_256x128.v \
  "$out/cells_L.v" "$out/cells_SL.v" "$out/cells_R.v" "${sources[@]}" 2>&1 | tee "$out/compile.log"
vvp -n "$out/four_state.vvp" "$@" | tee "$out/run.log"
grep -q "^FOUR-STATE PASS" "$out/run.log"
