#!/usr/bin/env bash
# Scan flush of one level's gate netlist in Verilator
# usage: scripts/scan/run.sh LEVEL OUT_DIR NETLIST...
set -euo pipefail
cd "$(dirname "$0")/../.."

level=$1
out=$2
shift 2
netlists=("$@")
threads=${SCAN_THREADS:-2}

fail() {
  echo "SCAN FAIL $level: $*"
  exit 1
}

# Run one step with its output in a log. A step that prints its own SCAN FAIL
# line keeps it as the last line.
step() {
  local name=$1 limit=$2
  shift 2
  local log=$out/$name.log
  local status=0
  timeout "$limit" "$@" > "$log" 2>&1 || status=$?
  [[ $status -eq 0 ]] && return 0
  tail -20 "$log"
  if tail -1 "$log" | grep -q "^SCAN FAIL"; then
    exit 1
  fi
  [[ $status -eq 124 ]] && fail "$name timed out after $limit"
  fail "$name stopped with status $status, see $log"
}

for tool in python3 yosys verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ ${#netlists[@]} -gt 0 ]] || fail "no netlist given"
for netlist in "${netlists[@]}"; do
  [[ -s "$netlist" ]] || fail "no netlist at $netlist"
done
mapfile -t liberty < <(ls "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib* 2> /dev/null)
[[ ${#liberty[@]} -eq 15 ]] || fail "found ${#liberty[@]} of the 15 slow-corner Liberty files of the kit"

rm -rf "$out"
mkdir -p "$out"

# chain lengths from the netlist
step chains 10m python3 scripts/scan/chains.py --top "$level" --liberty "${liberty[@]}" --out "$out/chains.txt" "${netlists[@]}"
cat "$out/chains.log"

# cell models from the Liberty files
read_liberty=$(printf 'read_liberty -ignore_miss_func %s; ' "${liberty[@]}")
step models 10m yosys -q -p "$read_liberty write_verilog -noattr $out/cells.v"

# The C++ is compiled without optimization. That halves the top's build, and
# the flush itself still takes only seconds.
step build 60m verilator --cc --exe --build -j "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --top-module "$level" --prefix Vdut -Mdir "$out/obj" -o flush \
  -Wno-fatal -Wno-lint -Wno-style --x-assign fast --x-initial fast \
  scripts/scan/flush.cpp "$out/cells.v" scripts/scan/icg_cells.v sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv \
  "${netlists[@]}"

step flush 30m "$out/obj/flush" "$level" "$out/chains.txt"
cat "$out/flush.log"
tail -1 "$out/flush.log" | grep -q "^SCAN PASS $level" || fail "the flush did not report a result"
