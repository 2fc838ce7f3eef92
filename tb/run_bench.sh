#!/usr/bin/env bash
# One testbench run on a copy of the RTL, for the bench's failing inputs
# usage: tb/run_bench.sh RTL_DIR OUT_DIR PLUSARGS...
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=$1
out=$2
shift 2

# RTL in the order of design.json, taken from RTL_DIR, then the bench
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open("design.json"))
for name in design["files"]:
    print(sys.argv[1] + "/" + name.split("/", 1)[1])
for name in design["bench"]["files"]:
    print(name)
' "$rtl_dir")

mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module ege_tb --Mdir "$out/obj" -o bench -j 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  scripts/scan/icg_cells.v sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv "${sources[@]}" \
  > "$out/build.log" 2>&1 || { grep -E "%Error" "$out/build.log" | head -20; echo "BENCH FAIL: build"; exit 1; }

timeout 600 "$out/obj/bench" +verilator+seed+1 "$@" +period_ns=0.888 > "$out/run.log" 2>&1 || true
grep -E "^(CHECK|BENCH|FIGURE)" "$out/run.log"
grep -q "^BENCH PASS$" "$out/run.log"
