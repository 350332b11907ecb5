#!/usr/bin/env bash
# Store, unpack and time base out-of-context timing

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
top=${1:-l0tp_slot_store}
seed=${2:-1}
place=${3:-free}
out=${L0TP_BUILD:-$root/build/store}/ooc/$top-$place
mkdir -p "$out"
cd "$root" || exit 1

case $top in
  l0tp_slot_store|l0tp_unpack|l0tp_timebase) ;;
  *) echo "FAIL unknown module $top"; exit 1 ;;
esac
case $place in
  free|row) ;;
  *) echo "FAIL unknown placement $place (free or row)"; exit 1 ;;
esac

for tool in yosys nextpnr-ecp5; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "FAIL tools: $tool not found"
    exit 1
  fi
done

# synthesize the module alone
echo "synthesizing $top"
yosys -q -l "$out/yosys.log" -p "
  read_slang -DSYNTHESIS rtl/l0tp_pkg.sv rtl/l0tp_cdc.sv rtl/l0tp_timebase.sv rtl/l0tp_unpack.sv \
    rtl/l0tp_slot_store.sv --top $top
  synth_ecp5 -nowidelut -top $top -json $out/$top.json
  tee -o $out/stat.txt stat" || { echo "FAIL synthesis, see $out/yosys.log"; exit 1; }

# core_clk is 80 MHz, taken to 107 MHz for a third of margin
echo 'ctx.addClock("clk", 107)' > "$out/clocks.py"

# A store in the shell has its sixteen block RAMs along one row, so the row
# placement keeps it in a strip of the lowest row with exactly sixteen sites.
if [ "$place" = row ]; then
  cat >> "$out/clocks.py" <<'PY'
ctx.createRectangularRegion("row", 2, 16, 39, 28)
for cell in ctx.cells:
    ctx.constrainCellToRegion(cell.first, "row")
PY
fi

# place and route without I/O
echo "placing and routing $top, seed $seed, $place placement"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$out/$top.json" --pre-pack "$out/clocks.py" \
  --seed "$seed" --threads 1 --report "$out/report_$seed.json" \
  -l "$out/nextpnr_$seed.log" > /dev/null 2>&1
status=$?

# report the clock and the utilisation, a missing line is a failure
line=$(grep "Max frequency for clock *'clk'" "$out/nextpnr_$seed.log" | tail -n 1)
grep -E "(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW):" "$out/nextpnr_$seed.log" | sed "s/^Info: *//" | tail -n 4
if [ -z "$line" ]; then
  echo "FAIL clk: no frequency reported (nextpnr exit $status), see $out/nextpnr_$seed.log"
  exit 1
fi
if [ $status -eq 0 ] && echo "$line" | grep -q "PASS at"; then
  echo "PASS $top $place seed $seed: ${line#*Max frequency for clock }"
  exit 0
fi
echo "FAIL $top $place seed $seed: ${line#*Max frequency for clock } (nextpnr exit $status)"
exit 1
