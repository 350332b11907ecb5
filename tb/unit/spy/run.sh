#!/usr/bin/env bash
# Spy collector unit test, with the faults that its checks must catch

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${L0TP_BUILD:-$root/build/spy}
jobs=${L0TP_JOBS:-2}
planted="decision order full cut"

if ! command -v verilator >/dev/null 2>&1; then
  echo "FAIL tools: verilator not found"
  exit 1
fi

# build the bench
mkdir -p "$out"
echo "building in $out"
(cd "$root" && verilator --binary --timing -j "$jobs" --timescale 1ps/1ps \
    -Wno-fatal -Wno-lint -Wno-style -DL0TP_TRACE \
    --x-assign unique --x-initial unique --top-module tb_spy_collector \
    -Mdir "$out/sim" -o tb rtl/l0tp_pkg.sv rtl/l0tp_cdc.sv rtl/l0tp_spy_collector.sv \
    tb/unit/spy/tb_spy_collector.sv) > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/sim/tb" ]; then
  echo "FAIL build, see $out/build.log"
  exit 1
fi

failures=0

# run once clean and once with each planted fault, which must fail
run() {
  local plant=$1
  local log=$out/run${plant:+_$plant}.log
  echo "running${plant:+ with plant $plant}"
  timeout 600 "$out/sim/tb" ${plant:++plant=$plant} +verilator+rand+reset+2 \
    +verilator+seed+"${L0TP_SEED:-11}" > "$log" 2>&1
  local status=$?
  local result
  result=$(grep -E '^RESULT (PASS|FAIL)$' "$log" | tail -n 1)
  if [ -z "$plant" ]; then
    if [ $status -eq 0 ] && [ "$result" = "RESULT PASS" ] && ! grep -q '%Error' "$log"; then
      echo "PASS $(grep -E '^[0-9]+ checks' "$log")"
    else
      echo "FAIL (exit $status, '${result:-no result line}'), see $log"
      failures=$((failures + 1))
    fi
  elif [ "$result" = "RESULT FAIL" ] && grep -q 'CHECK FAILED' "$log"; then
    echo "PASS plant $plant caught: $(grep -m1 'CHECK FAILED' "$log" | cut -c1-100)"
  else
    echo "FAIL plant $plant not caught (exit $status, '${result:-no result line}'), see $log"
    failures=$((failures + 1))
  fi
}

run ""
for p in $planted; do run "$p"; done

if [ $failures -ne 0 ]; then
  echo "FAIL $failures runs"
  exit 1
fi
echo "PASS spy collector"
