#!/bin/sh
# Out-of-context synthesis, placement and timing of the control unit
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/control/ooc
mkdir -p "$out"
cd "$root"

rtl="rtl/l0tp_pkg.sv rtl/l0tp_cdc.sv rtl/l0tp_frame_fifo.sv rtl/l0tp_control_scaler_bank.sv rtl/l0tp_scalers.sv
     rtl/l0tp_control_config.sv rtl/l0tp_control_endpoint.sv rtl/l0tp_control_resets.sv
     rtl/l0tp_clock_monitor.sv rtl/l0tp_mdio.sv rtl/l0tp_control.sv"

top=${1:-l0tp_control}

echo "[ooc] synthesis of $top"
yosys -q -l "$out/synth.log" -p "read_slang $(echo $rtl) --top $top
  synth_ecp5 -top $top -json $out/$top.json
  tee -o $out/synth_stat.txt stat"

# local_clk and the rx clocks at 125 MHz plus a third, core_clk at 80 MHz plus
# a third, ttc_clk at 40 MHz plus a third
cat > "$out/clocks.py" <<'PY'
clocks = {"local_clk": 166.67, "core_clk": 106.67, "ttc_clk": 53.33}
clocks.update({"rx_clk[%d]" % port: 166.67 for port in range(7)})
for name, frequency in clocks.items():
    if name in ctx.nets:
        ctx.addClock(name, frequency)

# keep the unit in a rectangle, as the shell floorplan will
ctx.createRectangularRegion("unit", 40, 8, 95, 58)
for cell in ctx.cells:
    ctx.constrainCellToRegion(cell.first, "unit")
PY

echo "[ooc] place and route"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed 1 --threads 2 \
  --router router2 \
  --json "$out/$top.json" --pre-pack "$out/clocks.py" \
  --report "$out/report.json" --log "$out/nextpnr.log"

echo "[ooc] results"
grep -A40 "Device utilisation" "$out/nextpnr.log" | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|RAMW"
grep "Max frequency for clock" "$out/nextpnr.log" | tail -12
