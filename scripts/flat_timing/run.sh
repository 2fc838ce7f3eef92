#!/usr/bin/env bash
# Flat timing of ege_top with its eight slices, each corner and mode in its own sta session
# usage: scripts/flat_timing/run.sh [OUT_DIR]
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

out=${1:-build/flat_timing/final}
top_netlist=${FLAT_TOP_NETLIST-build/flow/ege_top/results/6_final.v}
top_spef=${FLAT_TOP_SPEF-build/flow/ege_top/results/6_final.spef}
slice_netlist=${FLAT_SLICE_NETLIST-build/flow/ege_slice/results/6_final.v}
slice_spef=${FLAT_SLICE_SPEF-build/flow/ege_slice/results/6_final.spef}
crossing=${FLAT_CROSSING-}
corners=${FLAT_CORNERS:-slow fast}
modes=${FLAT_MODES:-func shift}
report=$out/flat_timing.rpt
failures=()

rm -rf "$out"
mkdir -p "$out"

# inputs
for file in "$top_netlist" "$slice_netlist" "$slice_spef" constraints/ege_top.sdc; do
  if [[ ! -f $file ]]; then
    failures+=("missing $file")
  fi
done
if [[ -z $top_spef ]]; then
  failures+=("no top SPEF")
elif [[ ! -f $top_spef ]]; then
  failures+=("missing $top_spef")
fi
if [[ -n $crossing && ! -f $crossing ]]; then
  failures+=("missing $crossing")
fi
for corner in slow fast; do
  for mode in func shift; do
    if [[ " $corners " != *" $corner "* || " $modes " != *" $mode "* ]]; then
      failures+=("$corner $mode not run")
    fi
  done
done

# Cell and SRAM Liberty of a corner, as the slice's flow lists them
liberty() {
  (cd "$out" && env -u MAKEFLAGS -u MAKELEVEL make -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" --no-print-directory \
    DESIGN_CONFIG="$root/flow/ege_slice/config.mk" WORK_HOME="$PWD" \
    "print-$1_NLDM_LIB_FILES" print-ADDITIONAL_LIBS) | sed 's/^[^:]*: //' | tr '\n' ' '
}

# one figure of the current session's summary
value() {
  awk -v key="$1" '$1 == key { print $2 }' "$session/summary.txt"
}

if [[ -f $top_netlist && -f $slice_netlist && -f $slice_spef && ( -z $top_spef || -f $top_spef ) ]]; then
  for corner in $corners; do
    case $corner in
      slow) libs=$(liberty WC) ;;
      fast) libs=$(liberty BC) ;;
      *) failures+=("unknown corner $corner"); continue ;;
    esac
    if [[ -z ${libs// } ]]; then
      failures+=("$corner: no Liberty files from the flow")
      continue
    fi
    for mode in $modes; do
      session=$out/${corner}_$mode
      mkdir -p "$session"
      echo "flat timing: $corner $mode"
      FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_LIBS="$libs" FLAT_OUT="$session" \
        FLAT_TOP_NETLIST="$top_netlist" FLAT_TOP_SPEF="$top_spef" \
        FLAT_SLICE_NETLIST="$slice_netlist" FLAT_SLICE_SPEF="$slice_spef" FLAT_CROSSING="$crossing" \
        FLAT_SDC=constraints/ege_top.sdc FLAT_THREADS="${FLAT_THREADS:-4}" \
        timeout 3600 sta -no_init -no_splash -exit scripts/flat_timing/flat_timing.tcl > "$session/sta.log" 2>&1
      status=$?

      # The kit's Liberty puts timing groups on output ports (warning 1212),
      # which sta skips. The two clocks are asynchronous in func mode, and
      # every path between them is bounded by set_max_delay (warning 1010).
      warnings=$(grep -E '^Warning' "$session/sta.log" |
        grep -vE '^Warning 1212: .*/asap7sc7p5t_.*timing group from output port' |
        grep -vE '^Warning 1010: No common period was found between clocks (clk and ring_clk|ring_clk and clk)\.$')
      errors=$(grep -E '^Error' "$session/sta.log")
      if [[ $status -ne 0 ]]; then
        failures+=("$corner $mode: sta stopped with status $status${errors:+ (${errors%%$'\n'*})}")
        continue
      fi
      if [[ -n $errors ]]; then
        failures+=("$corner $mode: ${errors%%$'\n'*}")
      fi
      if [[ -n $warnings ]]; then
        failures+=("$corner $mode: $(wc -l <<< "$warnings") warnings, first: ${warnings%%$'\n'*}")
      fi
      if [[ ! -f $session/summary.txt ]]; then
        failures+=("$corner $mode: no summary")
        continue
      fi

      # figures
      [[ $(value slices) == 8 ]] || failures+=("$corner $mode: $(value slices) slice instances, not 8")
      for check in setup hold crossing_setup crossing_hold; do
        slack=$(value $check)
        if [[ ! $slack =~ ^-?[0-9.]+$ ]]; then
          failures+=("$corner $mode: no $check figure")
        elif awk -v s="$slack" 'BEGIN { exit !(s < 0) }'; then
          failures+=("$corner $mode ${check/_/ } WNS $slack ps")
        fi
      done
      unannotated=$(value unannotated)
      if [[ $unannotated == unread ]]; then
        failures+=("$corner $mode: the parasitic annotation report could not be read")
      elif [[ $unannotated != 0 ]]; then
        failures+=("$corner $mode: $unannotated loaded drivers without parasitics")
      fi
      [[ $(value partial) == 0 ]] || failures+=("$corner $mode: $(value partial) drivers with partial parasitics")
      if grep -q '^clock .* none$' "$session/summary.txt"; then
        failures+=("$corner $mode: no clock arrival at $(awk '$1 == "clock" && $3 == "none" { print $2; exit }' "$session/summary.txt")")
      fi
      if [[ -n $crossing ]]; then
        [[ $(value over_missing) == 0 ]] || failures+=("$corner $mode: $(value over_missing) nets over the slices not found")
        [[ $(value over_nets) =~ ^[1-9] ]] || failures+=("$corner $mode: no nets over the slices")
      fi
      if [[ -s $session/check_setup.rpt ]]; then
        failures+=("$corner $mode: $(head -1 "$session/check_setup.rpt")")
      fi
    done
  done
fi

# report
{
  echo "ege_top flat timing with eight ege_slice instances (ps)"
  echo
  echo "top netlist    $top_netlist"
  if [[ -n $top_spef ]]; then
    echo "top SPEF       $top_spef"
  else
    echo "top SPEF       none, so the top's nets have no parasitics"
  fi
  echo "slice netlist  $slice_netlist"
  echo "slice SPEF     $slice_spef, read for each instance"
  if [[ -n $crossing ]]; then
    echo "nets over the slices from $crossing"
  fi
  summaries=""
  for corner in $corners; do
    for mode in $modes; do
      if [[ -f $out/${corner}_$mode/summary.txt ]]; then
        summaries+=" $out/${corner}_$mode/summary.txt"
      fi
    done
  done
  if [[ -n $summaries ]]; then
    echo
    echo "corner mode    setup WNS    setup TNS   hold WNS     hold TNS  cross setup  cross hold"
    grep -h '^row ' $summaries | cut -c7-
    echo
    echo "Cross is the worst path through a slice pin. The worst such paths:"
    grep -h '^path ' $summaries | cut -c7-
    echo
    grep -h '^note ' $summaries | cut -c7-
    echo
    echo "clock arrival at each slice's clock pin, rising edge of clk, late and early"
    printf "%-13s" ""
    for summary in $summaries; do
      name=$(basename "$(dirname "$summary")")
      printf "%16s" "${name/_/ }"
    done
    echo
    for slice in $(awk '$1 == "clock" { print $2 }' $summaries | sort -u -V); do
      printf "%-13s" "$slice"
      for summary in $summaries; do
        awk -v slice="$slice" '$1 == "clock" && $2 == slice { if ($3 == "none") printf "%16s", "none"; else printf "%8.1f%8.1f", $3, $4; found = 1 }
          END { if (!found) printf "%16s", "-" }' "$summary"
      done
      echo
    done
    if [[ -n $crossing ]]; then
      echo
      echo "nets over the slices (at least 1 um of M6 over a slice)"
      echo "corner mode      nets  wire pF  worst stage  setup WNS  hold WNS"
      for summary in $summaries; do
        name=$(basename "$(dirname "$summary")")
        awk -v name="${name/_/ }" '{ v[$1] = $2 }
          END { printf "%-13s %6s %8s %12s %10s %9s\n", name, v["over_nets"], v["over_cap"], v["over_stage"], v["over_setup"], v["over_hold"] }' "$summary"
      done
      echo
      echo "The worst paths along them (slack, data arrival):"
      grep -h '^over ' $summaries | cut -c7-
    fi
    echo
    echo "drivers without parasitics"
    for summary in $summaries; do
      name=$(basename "$(dirname "$summary")")
      awk -v name="${name/_/ }" '$1 == "unannotated" { loaded = $2 } $1 == "unloaded" { free = $2 } $1 == "partial" { partial = $2 }
        END { printf "%-13s %6d with loads, %6d partly annotated, %6d without a load\n", name, loaded, partial, free }' "$summary"
    done
  fi
  echo
  if [[ ${#failures[@]} -eq 0 ]]; then
    worst=$(awk '$1 == "setup" || $1 == "hold" { if (!($1 in low) || $2 < low[$1]) low[$1] = $2 }
      END { printf "setup WNS %.1f ps, hold WNS %.1f ps", low["setup"], low["hold"] }' $summaries)
    echo "FLAT PASS: $worst over the slow and fast corners in func and shift modes"
  else
    verdict="FLAT FAIL: ${failures[0]}"
    for failure in "${failures[@]:1}"; do
      verdict+="; $failure"
    done
    echo "$verdict"
  fi
} > "$report"
cat "$report"
[[ ${#failures[@]} -eq 0 ]]
