#!/usr/bin/env bash
# Variant core unit tests in Icarus and Verilator
#
# Usage: run.sh [--break] [test ...]
# With --break every test runs on broken stimulus or a wrong rule and must fail.

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${L0TP_BUILD:-$root/build/variant}/unit
jobs=${L0TP_JOBS:-4}
limit=${L0TP_TEST_TIMEOUT:-600}
lane_cases=${L0TP_LANE_CASES:-50000}

tests_a="lane_edges no_partner presence downscale_sob downscale_max order_a overflow
control_rich control_downscale reset setting_sob config_words config_hold swap_sob"
tests_b="lane_edges no_partner presence downscale_sob downscale_max order_b merge_window
same_stream chain_tick overflow control_rich control_downscale reset flush setting_sob
config_words config_hold swap_sob"
# 65,535 firings take about five minutes a variant in Icarus, so only Verilator runs them
icarus_skip="downscale_max"

broken=0
if [ "${1:-}" = "--break" ]; then
  broken=1
  shift
fi
selected=" $* "

core_sources="rtl/l0tp_pkg.sv rtl/l0tp_lane.sv rtl/l0tp_masks.sv rtl/l0tp_order.sv
rtl/l0tp_merge.sv rtl/l0tp_config_take.sv rtl/l0tp_variant_core.sv tb/unit/l0tp_tb_config.sv
tb/unit/variant/tb_variant_core.sv"
lane_sources="rtl/l0tp_pkg.sv rtl/l0tp_lane.sv tb/unit/variant/tb_lane.sv"

failures=0
passes=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

wanted() {
  [ "$selected" = "  " ] || [[ "$selected" == *" $1 "* ]]
}

# a missing tool fails the run
for tool in iverilog vvp verilator timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    fail "tools: $tool not found"
  fi
done
[ "$failures" -eq 0 ] || exit 1

mkdir -p "$out"
cd "$root" || exit 1

# lint the core in the three front ends, both variants
rtl=$(echo rtl/l0tp_{pkg,lane,masks,order,merge,config_take,variant_core}.sv)
if wanted lint; then
  for variant in 0 1; do
    log=$out/lint_$variant.log
    if verilator --lint-only -Wall -DL0TP_TRACE tb/unit/variant/lint.vlt $rtl \
          --top-module l0tp_variant_core -GVARIANT=$variant > "$log" 2>&1 \
        && yosys -q -p "read_slang -DL0TP_ECP5 --top l0tp_variant_core -G VARIANT=$variant $rtl;
          hierarchy -check -top l0tp_variant_core" >> "$log" 2>&1 \
        && iverilog -g2012 -DL0TP_TRACE -s l0tp_variant_core -Pl0tp_variant_core.VARIANT=$variant \
          -o "$out/lint_$variant.vvp" $rtl >> "$log" 2>&1 \
        && ! grep -q -i "warning" "$log"; then
      echo "PASS lint variant $variant"
      passes=$((passes + 1))
    else
      fail "lint variant $variant, see $log"
    fi
  done
fi

# build one simulator: name, simulator, top, sources, parameter
declare -A runner
build() {
  local name=$1 simulator=$2 top=$3 sources=$4 variant=${5:-} dir=$out/$1
  echo "building $name"
  mkdir -p "$dir"
  if [ "$simulator" = icarus ]; then
    iverilog -g2012 -o "$dir/tb.vvp" -s "$top" ${variant:+-P$top.VARIANT=$variant} $sources \
      > "$dir/build.log" 2>&1 && [ -s "$dir/tb.vvp" ] \
      && runner[$name]="vvp -n $dir/tb.vvp" && return 0
  else
    verilator --binary --timing -j "$jobs" --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SYMRSVDWORD --top-module "$top" ${variant:+-GVARIANT=$variant} -Mdir "$dir" -o tb \
      $sources > "$dir/build.log" 2>&1 && [ -x "$dir/tb" ] \
      && runner[$name]="$dir/tb" && return 0
  fi
  fail "build of $name, see $dir/build.log"
  return 1
}

# run one test and read its verdict line: build name, label, test, plusargs
run_test() {
  local name=$1 label=$2 test=$3 plus=$4 log status verdict suffix=
  [ "$broken" -eq 1 ] && suffix=.broken && plus="$plus +break"
  log=$out/$name/$test$suffix.log
  timeout "$limit" ${runner[$name]} $plus > "$log" 2>&1
  status=$?
  verdict=$(grep -E "^(PASS|FAIL) $test( |$)" "$log" | tail -1)
  # an assertion of the design, as Icarus and Verilator print it
  assertion=$(grep -m 1 -E '^(\[[0-9]+\] )?(ERROR: |%Error)' "$log")
  if [ "$status" -eq 124 ]; then
    fail "$label: time-out after $limit s"
  elif [ "$broken" -eq 1 ]; then
    if [ "${verdict%% *}" = FAIL ]; then
      echo "PASS $label: broken input caught"
      passes=$((passes + 1))
    elif [ -n "$assertion" ]; then
      echo "PASS $label: broken input caught by an assertion of the design"
      passes=$((passes + 1))
    else
      fail "$label: broken input not caught (${verdict:-no verdict line})"
    fi
  elif [ -z "$verdict" ]; then
    fail "$label: no verdict line (exit $status), see $log"
    [ -n "$assertion" ] && echo "$assertion"
  elif [ -n "$assertion" ]; then
    fail "$label: assertion failed, see $log"
    echo "$assertion"
  elif [ "${verdict%% *}" = PASS ] && [ "$status" -eq 0 ]; then
    echo "PASS $label"
    passes=$((passes + 1))
  else
    fail "$label, see $log"
    grep -m 5 ERROR "$log"
  fi
}

for simulator in icarus verilator; do
  # the lane against the general rule on random windows
  if wanted lane && build "$simulator-lane" "$simulator" tb_lane "$lane_sources"; then
    run_test "$simulator-lane" "$simulator lane" lane "+cases=$lane_cases"
  fi

  # the core on hand-worked cases
  for variant in 0 1; do
    letter=A
    list=$tests_a
    if [ "$variant" -eq 1 ]; then
      letter=B
      list=$tests_b
    fi
    todo=
    for test in $list; do
      [ "$simulator" = icarus ] && [[ " $icarus_skip " == *" $test "* ]] && continue
      wanted "$test" && todo="$todo $test"
    done
    [ -n "$todo" ] || continue
    build "$simulator-$letter" "$simulator" tb_variant_core "$core_sources" "$variant" || continue
    for test in $todo; do
      run_test "$simulator-$letter" "$simulator $letter $test" "$test" "+test=$test"
    done
  done
done

# feed unsorted slots to show that the lane's order check fires
if [ "$broken" -eq 1 ] && wanted lane && [ -n "${runner[icarus-lane]:-}" ]; then
  log=$out/icarus-lane/lane.unsorted.log
  timeout "$limit" ${runner[icarus-lane]} +cases=200 +unsorted > "$log" 2>&1
  if grep -q "out of fine-time order" "$log"; then
    echo "PASS icarus lane: unsorted slot caught"
    passes=$((passes + 1))
  else
    fail "icarus lane: unsorted slot not caught, see $log"
  fi
fi

# corrupt a record to show that the time-order and conservation checks fire
if [ "$broken" -eq 1 ] && wanted overflow && [ -n "${runner[icarus-A]:-}" ]; then
  log=$out/icarus-A/overflow.tamper.log
  timeout "$limit" ${runner[icarus-A]} +test=overflow +tamper > "$log" 2>&1
  if grep -q "leaves before trigger" "$log" && grep -q "differ from" "$log" \
      && grep -q "^FAIL overflow" "$log"; then
    echo "PASS icarus A invariants: tampered record caught"
    passes=$((passes + 1))
  else
    fail "icarus A invariants: tampered record not caught, see $log"
  fi
fi

echo "variant core unit tests: $passes passed, $failures failed"
[ "$failures" -eq 0 ] && [ "$passes" -gt 0 ]
