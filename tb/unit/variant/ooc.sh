#!/usr/bin/env bash
# Out-of-context synthesis and timing of the variant core
#
# Usage: ooc.sh [seed ...]   (default seeds 1 2, run side by side for both variants)
# L0TP_OOC_VARIANTS="B" limits the run to one variant.

set -u
cd "$(dirname "$0")/../../.."

out=${L0TP_BUILD:-build/variant}/ooc
seeds=${*:-1 2}
variants=${L0TP_OOC_VARIANTS:-A B}
target=107
rtl=$(echo rtl/l0tp_{pkg,lane,masks,order,merge,config_take,variant_core}.sv)
status=0
mkdir -p "$out"

for tool in yosys nextpnr-ecp5; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "ooc: $tool not found: FAIL"
    exit 1
  fi
done

# synthesize both variants as the project flow does
for variant in $variants; do
  param=0
  [ "$variant" = B ] && param=1
  echo "ooc: synthesize variant $variant"
  if ! yosys -q -l "$out/synth_$variant.log" -p "read_slang -DL0TP_ECP5 --top l0tp_variant_core \
      -G VARIANT=$param $rtl; hierarchy -check -top l0tp_variant_core;
      synth_ecp5 -abc9 -nowidelut -top l0tp_variant_core;
      tee -q -o $out/stat_$variant.txt stat; write_json $out/core_$variant.json" > /dev/null 2>&1; then
    echo "ooc: synthesis of variant $variant failed, see $out/synth_$variant.log: FAIL"
    exit 1
  fi
  printf 'ooc: variant %s' "$variant"
  for cell in LUT4 CCU2C TRELLIS_DPR16X4 TRELLIS_FF DP16KD PDPW16KD MULT18X18D; do
    printf ' %s=%s' "$cell" "$(awk -v c="$cell" '$2 == c { n = $1 } END { print n + 0 }' \
      "$out/stat_$variant.txt")"
  done
  echo
done

# place and route every seed of both variants side by side, 80 MHz plus a third
pids=()
for variant in $variants; do
  for seed in $seeds; do
    echo "ooc: place and route variant $variant, seed $seed"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq "$target" \
      --placer static --router router2 --seed "$seed" --json "$out/core_$variant.json" \
      --report "$out/report_${variant}_$seed.json" --log "$out/pnr_${variant}_$seed.log" \
      > /dev/null 2>&1 &
    pids+=($!)
  done
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# read the routed figures and router2's overused wires, a missing one fails
for variant in $variants; do
  for seed in $seeds; do
    log=$out/pnr_${variant}_$seed.log
    line=$(grep "Max frequency for clock *'clk'" "$log" 2>/dev/null | tail -1)
    comb=$(grep -m1 "TRELLIS_COMB:" "$log" 2>/dev/null | awk '{ sub("/", "", $3); print $3 }')
    overuse=$(awk -F'[ =]+' '/^Info: +iter=[0-9]+ wires=[0-9]+ overused=/ {
        for (k = 1; k < NF; k++) if ($k == "iter") n = $(k + 1); else if ($k == "overused") o[n] = $(k + 1)
      } END {
        if (n == "") exit
        printf "iterations %d, overused", n
        split("1 5 10 20", shown, " ")
        for (k = 1; k <= 4; k++) if (shown[k] in o) printf " %d:%d", shown[k], o[shown[k]]
      }' "$log" 2>/dev/null)
    if ! grep -q "Program finished normally" "$log" 2>/dev/null && [ -z "$line" ]; then
      echo "ooc: variant $variant seed $seed did not finish, see $log: FAIL"
      status=1
    elif [ -z "$line" ] || [ -z "$overuse" ]; then
      echo "ooc: variant $variant seed $seed has no routed figure or no router2 iteration: FAIL"
      status=1
    else
      mhz=$(echo "$line" | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
      verdict=PASS
      awk -v f="$mhz" -v t="$target" 'BEGIN { exit !(f >= t) }' || { verdict=FAIL; status=1; }
      echo "ooc: variant $variant seed $seed $mhz MHz, TRELLIS_COMB ${comb:-?}, $overuse: $verdict"
    fi
  done
done
exit $status
