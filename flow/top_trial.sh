#!/usr/bin/env bash
# Trial top level on aqp's hand-off views
# usage: flow/top_trial.sh VIEWS_DIR OUT_DIR [fault]
set -uo pipefail
views=$(realpath "$1")
out=$2
mode=${3:-trial}
threads=${THREADS:-4}
python=${PYTHON:-python3}
mkdir -p "$out"
out=$(realpath "$out")
status=0

fail() {
  echo "FAIL  $*"
  status=1
}

finish() {
  if [[ $status -eq 0 ]]; then
    echo "TOP TRIAL PASS"
  else
    echo "TOP TRIAL FAIL"
  fi
  exit $status
}

# One tool run with a time limit. It fails on a non-zero exit or when its closing line is missing.
run() {
  local name=$1 limit=$2 closing=$3
  shift 3
  local begin=$SECONDS
  TMPDIR=/tmp timeout "$limit" "$@" > "$out/$name.log" 2>&1
  local code=$?
  local took=$((SECONDS - begin))
  echo "$name $took" >> "$out/times.txt"
  if [[ $code -ne 0 ]]; then
    fail "$name: ended with code $code after $took s (see $out/$name.log)"
    return 1
  fi
  if [[ $closing != - ]] && ! grep -q -- "$closing" "$out/$name.log"; then
    fail "$name: no line '$closing' in its log"
    return 1
  fi
  echo "pass  $name: done in $took s"
}

# Timing session of one way and corner, with its parasitic annotation judged. MODEL names the
# early and late models' corner, so that a wrong one can be handed to a session on purpose.
timing() {
  local way=$1 corner=$2 model=$3 dir=$4
  mkdir -p "$dir"
  run "timing_${way}_$corner" 30m "timing $way $corner: done" \
    env VIEWS="$views" OUT="$dir" BUILD_DIR="$out" CORNER="$corner" WAY="$way" \
    MODEL_EARLY="$views/aqp_${model}_early.lib" MODEL_LATE="$views/aqp_${model}_late.lib" \
    FLOW_HOME="$FLOW_HOME" sta -no_splash -threads "$threads" -exit flow/top_timing.tcl || return 1
  local log=$out/timing_${way}_$corner.log
  grep -E "^info  " "$log"
  if grep -E "^Error" "$log" > /dev/null; then
    fail "$way $corner: $(grep -m1 -E '^Error' "$log")"
  fi
  if [[ $way == model ]]; then
    local conditions
    for side in early late; do
      conditions=$(grep -m1 "^conditions $side " "$log")
      if [[ $conditions =~ ^conditions\ $side\ ([^ ]+)\ (.+)\ kit\ (.+)$ ]]; then
        if [[ ${BASH_REMATCH[2]} == "${BASH_REMATCH[3]}" ]]; then
          echo "pass  model $corner: ${BASH_REMATCH[1]} is characterised at ${BASH_REMATCH[2]}, as the kit's $corner cells"
        else
          fail "model $corner: ${BASH_REMATCH[1]} is characterised at ${BASH_REMATCH[2]}, the kit's $corner cells at ${BASH_REMATCH[3]}"
        fi
      else
        fail "model $corner: $side conditions line not found"
      fi
    done
  fi
  local annotation
  annotation=$(grep -m1 "^annotation " "$log")
  if [[ $annotation =~ ^annotation\ ([0-9]+)\ ([0-9]+)\ ([0-9]+) ]]; then
    if [[ ${BASH_REMATCH[2]} -eq 0 && ${BASH_REMATCH[3]} -eq 0 ]]; then
      echo "pass  $way $corner: parasitics on every loaded net (${BASH_REMATCH[1]} drivers without, none with a load)"
    else
      fail "$way $corner: ${BASH_REMATCH[2]} loaded drivers without parasitics, ${BASH_REMATCH[3]} partly annotated"
    fi
  else
    fail "$way $corner: annotation line not found"
  fi
}

# Views
for file in aqp.lef aqp.v aqp_slow_early.lib aqp_slow_late.lib aqp_fast_early.lib aqp_fast_late.lib \
  aqp_slow.spef aqp_fast.spef; do
  [[ -s $views/$file ]] || fail "view $file missing in $views"
done
[[ $status -eq 0 ]] || finish

# The fault case: the fast session reads the slow models, against the trial's own flat timing
if [[ $mode == fault ]]; then
  for file in aqp_top_trial_routed.v aqp_top_trial.spef timing/slack_flat_fast.csv timing/worst_flat_fast.csv; do
    [[ -s $out/$file ]] || fail "$file from the trial missing in $out"
  done
  [[ $status -eq 0 ]] || finish
  mkdir -p "$out/fault"
  cp "$out/timing/slack_flat_fast.csv" "$out/timing/worst_flat_fast.csv" "$out/fault/"
  timing model fast slow "$out/fault"
  [[ -s $out/fault/slack_model_fast.csv ]] || finish
  $python flow/top_compare.py "$out/fault" "$views" fast > "$out/compare_fault.log" 2>&1
  code=$?
  grep -E "^(pass|FAIL|info)  " "$out/compare_fault.log"
  grep -q "^compare: " "$out/compare_fault.log" || fail "compare: no summary line"
  [[ $code -eq 0 ]] || status=1
  finish
fi
rm -f "$out/times.txt"

# Top netlist
$python flow/top_trial_rtl.py "$views/aqp.v" "$out" > "$out/rtl.log" 2>&1 || fail "top RTL: $(tail -1 "$out/rtl.log")"
[[ $status -eq 0 ]] || finish
run synth 10m - env OUT="$out" FLOW_HOME="$FLOW_HOME" yosys -q -l "$out/synth.log" -c flow/top_trial_synth.tcl || finish
[[ -s $out/aqp_top_trial.v ]] || fail "synth: no netlist"

# Physical build
run build 90m "FLW-0045" env VIEWS="$views" OUT="$out" THREADS="$threads" FLOW_HOME="$FLOW_HOME" \
  openroad -no_splash -exit flow/top_trial.tcl || finish
log=$out/build.log
grep -E "FLW-004[245]" "$log" | sed 's/^\[INFO FLW-[0-9]*\] /info  /'
for net in VDD VSS; do
  connected=$(grep -c "PSM-0040\] All shapes on net $net are connected" "$log")
  if [[ $connected -eq 2 ]] && ! grep -q -E "PSM-00(38|39).*net $net" "$log"; then
    echo "pass  grid $net: every shape connected, aqp's strap pins included, after the grid and after fill"
  else
    fail "grid $net: $connected of 2 checks found every shape connected (see $out/grid_$net.rpt)"
  fi
done
joined=$(sed -n 's/^joined strap pins *\([0-9]*\)$/\1/p' "$out/build.rpt")
pins=$(awk '/^  PIN (VDD|VSS)$/ {supply = 1} /^  END (VDD|VSS)$/ {supply = 0} supply && /^ *RECT /' "$views/aqp.lef" | wc -l)
if [[ -n $joined && $joined -eq $pins && $pins -gt 0 ]]; then
  echo "pass  grid: $joined of aqp's $pins M9 strap pins met by top straps at both ends"
else
  fail "grid: ${joined:-no} of aqp's $pins M9 strap pins met by top straps"
fi
markers=$(sed -n 's/^router markers *\([0-9]*\)$/\1/p' "$out/build.rpt")
if [[ $markers == 0 ]]; then
  echo "pass  route: detailed route ends with 0 markers"
else
  fail "route: ${markers:-unread} markers (see $out/drc.rpt)"
fi
klayout -zz -r flow/top_picture.py -rd def_file="$out/aqp_top_trial.def" -rd views="$views" \
  -rd png="$out/aqp_top_trial.png" > "$out/picture.log" 2>&1 || echo "info  picture not written (see $out/picture.log)"

# Timing, each way and corner in a session of its own
for corner in slow fast; do
  timing model "$corner" "$corner" "$out/timing"
  run "spef_$corner" 10m "top_spef: " $python flow/top_spef.py "$out/aqp_top_trial.spef" \
    "$views/aqp_$corner.spef" u_aqp "$out/aqp_top_trial_flat_$corner.spef" \
    && timing flat "$corner" "" "$out/timing"
done
[[ $status -eq 0 ]] || finish

# Model against flat
$python flow/top_compare.py "$out/timing" "$views" slow fast > "$out/compare.log" 2>&1
code=$?
grep -E "^(pass|FAIL|info)  " "$out/compare.log"
grep -q "^compare: " "$out/compare.log" || fail "compare: no summary line"
[[ $code -eq 0 ]] || status=1
finish
