#!/usr/bin/env bash
# Read-back of one level's hand-off views
# usage: scripts/views/check.sh LEVEL VIEWS_DIR OUT_DIR [SLICE_VIEWS_DIR]
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

level=$1
folder=$2
out=$3
slice_folder=${4:-}
openroad=${VIEWS_OPENROAD:-/opt/orfs/tools/install/OpenROAD/bin/openroad}
python=${PYTHON_EXE:-python3}
threads=${VIEWS_THREADS:-3}
failures=()

rm -rf "$out"
mkdir -p "$out"

# every view present and not empty
for view in .gds .lef .v _slow.lib _typical.lib _fast.lib _slow.spef _typical.spef _fast.spef _func.sdc _shift.sdc; do
  file=$folder/$level$view
  if [[ ! -s $file ]]; then
    failures+=("missing $file")
  fi
done

# the platform's files, as the slice's flow lists them
flow() {
  (cd "$out" && env -u MAKEFLAGS -u MAKELEVEL make -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" --no-print-directory \
    DESIGN_CONFIG="$root/flow/ege_slice/config.mk" WORK_HOME="$PWD" "print-$1") | sed 's/^[^:]*: //'
}
export VIEWS_LEVEL=$level VIEWS_DIR=$folder VIEWS_LOG_DIR=$out
export VIEWS_UNANNOTATED=${VIEWS_UNANNOTATED:-0}
export VIEWS_TECH_LEF=$(flow TECH_LEF)
export VIEWS_PLATFORM_TCL=$(flow PLATFORM_TCL)
export VIEWS_CELL_LEFS="$(flow SC_LEF) $(flow ADDITIONAL_LEFS)"
export VIEWS_LIBS_slow=$(flow WC_NLDM_LIB_FILES)
export VIEWS_LIBS_typical=$(flow TC_NLDM_LIB_FILES)
export VIEWS_LIBS_fast=$(flow BC_NLDM_LIB_FILES)
if [[ $level == ege_top ]]; then
  export VIEWS_MACRO_LEFS=$slice_folder/ege_slice.lef
  for corner in slow typical fast; do
    export VIEWS_MACRO_LIBS_$corner=$slice_folder/ege_slice_$corner.lib
  done
  export VIEWS_SHARED_LIBS=
else
  export VIEWS_MACRO_LEFS=
  export VIEWS_MACRO_LIBS_slow= VIEWS_MACRO_LIBS_typical= VIEWS_MACRO_LIBS_fast=
  export VIEWS_SHARED_LIBS=$(flow ADDITIONAL_LIBS)
fi
for name in VIEWS_PLATFORM_TCL VIEWS_TECH_LEF VIEWS_CELL_LEFS VIEWS_LIBS_slow VIEWS_LIBS_typical VIEWS_LIBS_fast; do
  if [[ -z ${!name// } ]]; then
    failures+=("$name is empty")
  fi
done

# One OpenROAD session per step. A step passes on its own PASS line, with no
# error and no warning in its log but two known ones. STA-1111: the platform
# adds a newer FF library of the SIMPLE RVT cells whose XOR arcs the SS
# library lacks, which every multi-corner session of the flow reports as well.
# STA-1140 on an SRAM library: its views are typical only, so one file serves
# every corner and the second and third reads are noted.
known='STA-1111|STA-1140\] .*/fake(ram_256x64|regfile_128x64)\.lib '
run_step() {
  local step=$1 log=$out/${1// /_}.log
  VIEWS_STEP=$step "$openroad" -no_init -no_splash -exit -threads "$threads" scripts/views/check_views.tcl >"$log" 2>&1
  local status=$?
  grep '^VIEWS' "$log"
  if ! grep -q "^VIEWS $step PASS" "$log"; then
    failures+=("$step: no PASS (exit status $status, $log)")
  fi
  local errors warnings
  errors=$(grep -ciE '^\[?error' "$log")
  warnings=$(grep -iE '^\[?warning' "$log" | grep -vcE "$known")
  if ((errors + warnings)); then
    grep -iE '^\[?(error|warning)' "$log" | grep -vE "$known" | head -n 5
    failures+=("$step: $errors errors and $warnings warnings ($log)")
  fi
}

run_step abstract
run_step parasitics
run_step "constraints func"
run_step "constraints shift"

# GDS, and in the top each slice against the slice's own GDS
if [[ $level == ege_top ]]; then
  "$python" scripts/views/check_gds.py "$level" "$folder/$level.gds" "$slice_folder/ege_slice.gds" >"$out/gds.log" 2>&1
else
  "$python" scripts/views/check_gds.py "$level" "$folder/$level.gds" >"$out/gds.log" 2>&1
fi
grep '^VIEWS' "$out/gds.log"
if ! tail -n 1 "$out/gds.log" | grep -q '^VIEWS gds PASS'; then
  failures+=("gds: no PASS ($out/gds.log)")
fi

if ((${#failures[@]})); then
  printf 'VIEWS FAIL %s\n' "${failures[@]}"
  echo "VIEWS $level FAIL ${#failures[@]} findings"
  exit 1
fi
echo "VIEWS $level PASS"
