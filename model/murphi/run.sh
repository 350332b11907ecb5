#!/bin/bash
# Model check of the trigger and outcome protocol, with planted faults
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$root/build/murphi"
mkdir -p "$out"
model="$root/model/murphi/trigger_outcome.m"
command -v rumur >/dev/null || { echo "murphi: rumur not installed"; exit 1; }

# check one model file, expecting pass or fail
check() {
  local name=$1 source=$2 expect=$3
  rumur "$source" --output "$out/$name.c"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  local log="$out/$name.log"
  timeout 300 "$out/$name" >"$log" 2>&1 || true
  if grep -q "No error found" "$log"; then result=pass
  elif grep -q "error(s) found" "$log"; then result=fail
  else echo "murphi: $name undecided"; exit 1
  fi
  states=$(grep -o "[0-9]* states" "$log" | head -1)
  echo "murphi: $name $result ($states), expected $expect"
  [ "$result" = "$expect" ] || { grep -m3 -i "error\|assert\|invariant" "$log"; exit 1; }
  if [ "$result" = fail ]; then grep -m1 "failed\|overflow\|invariant\|assertion" "$log" | sed 's/^/  /'; fi
}

check trigger_outcome "$model" pass

# plant: reset both crossings at once, dropping outcomes already visible
sed -e 's/  hold \& !flushed \& to_core.n = 0/  hold \& !flushed/' \
    -e 's/  to_ttc.n := 0;/  to_ttc.n := 0; to_core.n := 0; undefine to_core.item;/' \
    "$model" >"$out/fault_no_drain.m"
check fault_no_drain "$out/fault_no_drain.m" fail

# plant: reset the queue but keep waiting records, as a plain reset would
sed -e '/  while slot\[answer\].state = WAIT do/,/  end;/d' \
    -e 's/  to_ttc.n := 0;/  to_ttc.n := 0; to_core.n := 0; undefine to_core.item;/' \
    -e 's/  hold \& flushed \& ttc_alive \& used = 0/  hold \& flushed \& ttc_alive/' \
    "$model" >"$out/fault_keep_waiting.m"
check fault_keep_waiting "$out/fault_keep_waiting.m" fail
echo "murphi: passed"
