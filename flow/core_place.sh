#!/bin/bash
# Place the locked variant without the lock and take its core placement.
#
# usage: core_place.sh JOINED_JSON SEED NEXTPNR_OPTIONS...
# Run in the core placement folder. The first attempt uses the seed itself.
# A placement that core_packing.py finds packed is set aside and the next
# attempt places with the seed plus 10, then plus 20. When every attempt is
# packed, the least packed is kept and the run says so. Each attempt's
# nextpnr.log and verdict stay in attempt-N/.
set -u
joined=$1
seed=$2
shift 2
flow=$(cd "$(dirname "$0")" && pwd)
best=""
best_full=""
for step in 0 10 20; do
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
  python3 "$flow/core_packing.py" "$dir/core_placement.json" | tee "$dir/packing.txt"
  status=${PIPESTATUS[0]}
  if [ $status -eq 1 ]; then exit 1; fi
  full=$(sed -n 's/^core_packing: \([0-9]*\) tiles.*/\1/p' "$dir/packing.txt")
  if [ -z "$full" ]; then echo "core_place: no tile count in $dir/packing.txt"; exit 1; fi
  if [ -z "$best" ] || [ "$full" -lt "$best_full" ]; then best=$dir; best_full=$full; fi
  if [ $status -eq 0 ]; then break; fi
  echo "core_place: seed $attempt packed, placing again"
done
if [ "$best_full" -gt "$(python3 -c 'import sys; sys.path.insert(0, "'"$flow"'"); import core_packing; print(core_packing.LIMIT)')" ]; then
  echo "core_place: every attempt packed, keeping the least packed, $best"
fi
echo "core_place: $best ($best_full full tiles) taken for seed $seed"
echo "$best" > attempt.txt
cp "$best/core_placement.json" core_placement.json.tmp && mv core_placement.json.tmp core_placement.json
