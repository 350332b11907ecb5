#!/bin/bash
# Place the locked variant without the lock and take its core placement.
#
# usage: core_place.sh JOINED_JSON SEED NEXTPNR_OPTIONS...
# Run in the core placement folder. The first attempt uses the seed itself.
# A placement whose routing demand over the core band core_congestion.py
# finds over its limit is set aside and the next attempt places with the
# seed plus 10, then plus 20, up to plus 50. When every attempt is
# congested, the least congested is kept and the run says so. Each
# attempt's nextpnr.log, placed netlist and verdicts stay in attempt-N/;
# core_packing.py's count of full tiles is written beside them for the
# record and judges nothing.
set -u
joined=$1
seed=$2
shift 2
flow=$(cd "$(dirname "$0")" && pwd)
best=""
best_figure=""
for step in 0 10 20 30 40 50; do
  attempt=$((seed + step))
  dir=attempt-$attempt
  mkdir -p "$dir"
  if [ ! -f "$dir/core_placement.json" ]; then
    timeout "${PNR_TIMEOUT:-5400}" nextpnr-ecp5 "$@" --seed "$attempt" --json "$joined" \
      --write "$dir/placed.json.tmp" --log "$dir/nextpnr.log" >"$dir/nextpnr.out" 2>&1
    status=$?
    # nextpnr exits with 1 when the placer's timing estimate misses; kept
    if [ $status -eq 1 ] && grep -q "Program finished normally" "$dir/nextpnr.log" \
       && ! grep "^ERROR:" "$dir/nextpnr.log" | grep -qv "Max frequency for clock"; then status=0; fi
    if [ $status -ne 0 ]; then tail -5 "$dir/nextpnr.log"; exit $status; fi
    mv "$dir/placed.json.tmp" "$dir/placed.json"
    python3 "$flow/shell_lock.py" extract-core "$dir/placed.json" "$dir/core_placement.json" || exit 1
  fi
  python3 "$flow/core_packing.py" "$dir/core_placement.json" > "$dir/packing.txt"
  if [ $? -eq 1 ]; then cat "$dir/packing.txt"; exit 1; fi
  python3 "$flow/core_congestion.py" "$dir/placed.json" | tee "$dir/congestion.txt"
  status=${PIPESTATUS[0]}
  if [ $status -ne 0 ] && [ $status -ne 3 ]; then exit 1; fi
  figure=$(sed -n 's/^core_congestion: \([0-9.]*\) wires per tile.*/\1/p' "$dir/congestion.txt")
  if [ -z "$figure" ]; then echo "core_place: no figure in $dir/congestion.txt"; exit 1; fi
  if [ -z "$best" ] || python3 -c "import sys; sys.exit(0 if $figure < $best_figure else 1)"; then
    best=$dir; best_figure=$figure
  fi
  if [ $status -eq 0 ]; then break; fi
  echo "core_place: seed $attempt congested, placing again"
done
if [ $status -ne 0 ]; then
  echo "core_place: every attempt congested, keeping the least congested, $best"
fi
echo "core_place: $best ($best_figure wires per tile) taken for seed $seed"
echo "$best" > attempt.txt
cp "$best/core_placement.json" core_placement.json.tmp && mv core_placement.json.tmp core_placement.json
