#!/usr/bin/env bash
# scan_en timing of each level and the flat design at the slow and fast corners
# usage: scripts/scan_en/run.sh OUT_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

out=$1
mode=${SCAN_EN_MODE:-scan_en}
levels=${SCAN_EN_LEVELS:-ege_slice ege_top flat}
corners=${SCAN_EN_CORNERS:-slow fast}
slice_results=${SCAN_EN_SLICE_RESULTS:-build/flow/ege_slice/results}
top_results=${SCAN_EN_TOP_RESULTS:-build/flow/ege_top/results}
flat_top_spef=${SCAN_EN_FLAT_TOP_SPEF:-build/flat_timing/coupled/ege_top.spef}
flat_slice_spef=${SCAN_EN_FLAT_SLICE_SPEF:-build/flat_timing/coupled/ege_slice.spef}
report=$out/scan_en.rpt
failures=()

rm -rf "$out"
mkdir -p "$out"

for level in ege_slice ege_top flat; do
  for corner in slow fast; do
    if [[ " $levels " != *" $level "* || " $corners " != *" $corner "* ]]; then
      failures+=("$level $corner not run")
    fi
  done
done

# Liberty of a corner as a level's flow lists it: cells and SRAMs for the
# slice and the flat design, cells and the slice's own view for the top
liberty() {
  (cd "$out" && env -u MAKEFLAGS -u MAKELEVEL make -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" --no-print-directory \
    DESIGN_CONFIG="$root/flow/$1/config.mk" WORK_HOME="$PWD" SLICE_RESULTS="$root/$slice_results" \
    "print-$2_LIB_FILES") | sed 's/^[^:]*: //' | tr '\n' ' '
}

for level in $levels; do
  case $level in
    ege_slice) inputs=("$slice_results/6_final.v" "$slice_results/6_final.spef") ;;
    ege_top) inputs=("$top_results/6_final.v" "$top_results/6_final.spef") ;;
    flat) inputs=("$top_results/6_final.v" "$slice_results/6_final.v" "$flat_top_spef" "$flat_slice_spef") ;;
    *) failures+=("unknown level $level"); continue ;;
  esac
  missing=0
  for file in "${inputs[@]}"; do
    if [[ ! -f $file ]]; then
      failures+=("$level: missing $file")
      missing=1
    fi
  done
  (( missing )) && continue

  for corner in $corners; do
    case $corner in
      slow) group=SLOW ;;
      fast) group=FAST ;;
      *) failures+=("unknown corner $corner"); continue ;;
    esac
    config=$level
    [[ $level == flat ]] && config=ege_slice
    libs=$(liberty $config $group)
    if [[ -z ${libs// } ]]; then
      failures+=("$level $corner: no Liberty files from the flow")
      continue
    fi

    session=$out/${level}_$corner
    mkdir -p "$session"
    echo "scan_en timing: $level $corner"
    SCAN_EN_LEVEL=$level SCAN_EN_CORNER=$corner SCAN_EN_MODE=$mode SCAN_EN_LIBS="$libs" SCAN_EN_OUT="$session" \
      SCAN_EN_NETLIST="${inputs[0]}" SCAN_EN_SPEF="${inputs[1]}" \
      SCAN_EN_TOP_NETLIST="$top_results/6_final.v" SCAN_EN_SLICE_NETLIST="$slice_results/6_final.v" \
      SCAN_EN_TOP_SPEF="$flat_top_spef" SCAN_EN_SLICE_SPEF="$flat_slice_spef" \
      SCAN_EN_THREADS="${SCAN_EN_THREADS:-4}" \
      timeout 3600 sta -no_init -no_splash -exit scripts/scan_en/scan_en_timing.tcl > "$session/sta.log" 2>&1
    status=$?

    # The kit's Liberty puts timing groups on output ports (warning 1212),
    # which sta skips.
    errors=$(grep -m1 -E '^Error' "$session/sta.log")
    warnings=$(grep -E '^Warning' "$session/sta.log" | \
      grep -vE '^Warning 1212: .*/asap7sc7p5t_.*timing group from output port' | head -1)
    verdict=$(tail -1 "$session/scan_en.rpt" 2>/dev/null)
    [[ -n $errors ]] && failures+=("$level $corner: $errors")
    [[ -n $warnings ]] && failures+=("$level $corner: $warnings")
    case "$status $verdict" in
      "0 PASS "*) ;;
      *" FAIL "*) failures+=("${verdict#FAIL }") ;;
      *) failures+=("$level $corner: sta stopped with status $status and no verdict") ;;
    esac
    cat "$session/scan_en.rpt" >> "$report" 2>/dev/null
    echo >> "$report"
  done
done

if (( ${#failures[@]} )); then
  printf 'SCAN_EN FAIL: %s\n' "$(IFS=';'; echo "${failures[*]}" | sed 's/;/; /g')" >> "$report"
else
  echo "SCAN_EN PASS: scan_en meets setup and hold into every SE pin at the shift period, both levels and flat, both corners" >> "$report"
fi
cat "$report"
(( ${#failures[@]} == 0 ))
