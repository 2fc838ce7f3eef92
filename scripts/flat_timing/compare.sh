#!/usr/bin/env bash
# Two flat timing runs side by side, for instance without and with the coupling between the levels
# usage: scripts/flat_timing/compare.sh BEFORE_DIR AFTER_DIR
set -euo pipefail
export LC_ALL=C
before=$1
after=$2

for session in "$before"/*_*/; do
  name=$(basename "$session")
  if [[ ! -f $before/$name/summary.txt || ! -f $after/$name/summary.txt ]]; then
    echo "$name: no summary in both runs"
    continue
  fi
  echo "== ${name/_/ }"

  # slack
  awk '$1 == "row" { print }' "$before/$name/summary.txt" "$after/$name/summary.txt" |
    awk 'BEGIN { printf "%-7s %10s %10s %10s %10s %12s %11s\n", "", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "cross setup", "cross hold" }
      { printf "%-7s %10s %10s %10s %10s %12s %11s\n", NR == 1 ? "before" : "after", $4, $5, $6, $7, $8, $9 }'
  join <(awk '$1 ~ /^over_(setup|hold)$/ { print $1, $2 }' "$before/$name/summary.txt" | sort) \
    <(awk '$1 ~ /^over_(setup|hold)$/ { print $1, $2 }' "$after/$name/summary.txt" | sort) |
    awk '{ printf "%-12s WNS along the nets over the slices %8s -> %8s\n", substr($1, 6), $2, $3 }'

  # clock at the slice pins
  join <(awk '$1 == "clock" { print $2, $3, $4 }' "$before/$name/summary.txt" | sort) \
    <(awk '$1 == "clock" { print $2, $3, $4 }' "$after/$name/summary.txt" | sort) |
    sort -V | awk '{ printf "clock %-10s late %7.1f -> %7.1f (%+5.1f)  early %7.1f -> %7.1f (%+5.1f)\n", $1, $2, $4, $4 - $2, $3, $5, $5 - $3 }'

  # nets over the slices
  if [[ -f $before/$name/crossing_nets.rpt && -f $after/$name/crossing_nets.rpt ]]; then
    join <(tail -n +2 "$before/$name/crossing_nets.rpt" | awk '{ print $1, $3, $4 }' | sort) \
      <(tail -n +2 "$after/$name/crossing_nets.rpt" | awk '{ print $1, $3, $4 }' | sort) |
      awk '$3 != "none" && $5 != "none" {
          n++; cap0 += $2; cap1 += $4; rel = ($4 - $2) / $2; if (rel > rel_max) rel_max = rel
          d = $5 - $3; stage += d; if (d > d_max) { d_max = d; worst = $1 } }
        END { if (!n) { print "no nets over the slices in both runs"; exit }
          printf "nets over the slices %d: wire %.1f -> %.1f pF (%+.1f%%, at most %+.0f%% on a net), stage delay %+.1f ps on average, at most %+.1f ps (%s)\n",
            n, cap0 / 1000, cap1 / 1000, 100 * (cap1 / cap0 - 1), 100 * rel_max, stage / n, d_max, worst }'
  fi
  echo
done
