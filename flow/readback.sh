#!/usr/bin/env bash
# Read-back of the hand-off views, each in a fresh session as the top level reads it
# usage: flow/readback.sh VIEWS_DIR OUT_DIR
set -uo pipefail
views=$(realpath "$1")
out=$2
mkdir -p "$out"
status=0

# One session: its pass and FAIL lines are shown, and a session that stops early, prints a
# warning or an error, or never reaches its summary line fails.
session() {
  local name=$1
  shift
  local log=$out/$name.log
  VIEWS=$views OUT=$out CHECK=$name TMPDIR=/tmp timeout 30m "$@" > "$log" 2>&1
  local code=$?
  grep -E "^(pass|FAIL|info)  " "$log"
  if [[ $code -ne 0 ]] || grep -q "^FAIL  " "$log"; then
    status=1
  fi
  if ! grep -q "^readback $name: 0 failed" "$log"; then
    echo "FAIL  $name: the session ended with code $code before its summary (see $log)"
    status=1
  fi
  if grep -E -i "^(warning|error)|\[(warning|error) " "$log" > "$out/$name.warnings"; then
    echo "FAIL  $name: $(wc -l < "$out/$name.warnings") warnings or errors, the first: $(head -1 "$out/$name.warnings")"
    status=1
  else
    rm -f "$out/$name.warnings"
  fi
}

session netlist openroad -no_splash -exit flow/readback.tcl
session netlist_pg openroad -no_splash -exit flow/readback.tcl
session abstract openroad -no_splash -exit flow/readback.tcl
session spef_slow sta -no_splash -exit flow/readback.tcl
session spef_fast sta -no_splash -exit flow/readback.tcl
session sdc_func sta -no_splash -exit flow/readback.tcl
session sdc_shift sta -no_splash -exit flow/readback.tcl
session model_slow sta -no_splash -exit flow/model_check.tcl
session model_fast sta -no_splash -exit flow/model_check.tcl
session gds klayout -b -r flow/readback_gds.py -rd views="$views"

if [[ $status -eq 0 ]]; then
  echo "READBACK PASS: every view read in its own session"
else
  echo "READBACK FAIL"
fi
exit $status
