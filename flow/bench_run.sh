#!/usr/bin/env bash
# One testbench run on the RTL under Verilator, for cases that sign-off's twelve runs leave out
# usage: flow/bench_run.sh OUT_DIR PLUSARGS...
# RTL_DIR replaces rtl/ (a patched copy), and BENCH_DEFINES adds Verilator defines.
set -euo pipefail
out=$1
shift
mkdir -p "$out"

rtl_dir=${RTL_DIR:-rtl}
mapfile -t sources < <(python3 flow/design_files.py design.json | tr ' ' '\n' | sed "s|^rtl/|$rtl_dir/|")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module aqp_tb \
  -o bench --Mdir "$out/obj" -j 4 -CFLAGS -O1 ${BENCH_DEFINES:-} \
  tb/fakeram_256x128.sv tb/icg_cell.sv "${sources[@]}" tb/aqp_tb.sv > "$out/build.log" 2>&1
timeout 10m "$out/obj/bench" "$@" +period_ns=$period > "$out/run.log" 2>&1
grep "^BENCH\|^FIGURE\|^lane rate\|^lane [01] quiet\|^banks after" "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log" && ! grep -q "^BENCH FAIL\|%Error" "$out/run.log"
