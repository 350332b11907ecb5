#!/usr/bin/env bash
# Time base and five streams placed apart, as in the shell floorplan

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
out=${L0TP_BUILD:-$root/build/store}/ooc/spread
mkdir -p "$out"
cd "$root" || exit 1

for tool in yosys nextpnr-ecp5; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "FAIL tools: $tool not found"
    exit 1
  fi
done

# synthesize the time base with five unpack and store pairs
echo "synthesizing ooc_spread"
yosys -q -l "$out/yosys.log" -p "
  read_slang -DSYNTHESIS rtl/l0tp_pkg.sv rtl/l0tp_cdc.sv rtl/l0tp_timebase.sv rtl/l0tp_unpack.sv \
    rtl/l0tp_slot_store.sv tb/unit/store/ooc_spread.sv --top ooc_spread
  synth_ecp5 -nowidelut -top ooc_spread -json $out/ooc_spread.json
  tee -o $out/stat.txt stat" || { echo "FAIL synthesis, see $out/yosys.log"; exit 1; }

# The time base sits in the middle, the stores along two block RAM rows,
# the TTC stand-ins at the top and the control stand-ins on the right.
# core_clk is constrained to its own 80 MHz, because the die distances are
# those of the full design.
copy_line=$(grep -n "^module l0tp_sob_copy" rtl/l0tp_timebase.sv | cut -d: -f1)
cat > "$out/regions.py" <<PY
ctx.addClock("clk", 80)
copy_line = ${copy_line:-100000}
PY
cat >> "$out/regions.py" <<'PY'
regions = {
    "timebase": (52, 40, 74, 54),
    "stream0": (2, 16, 38, 28),
    "stream1": (39, 16, 76, 28),
    "stream2": (77, 16, 113, 28),
    "stream3": (2, 64, 38, 76),
    "stream4": (39, 64, 76, 76),
    "ttc": (52, 2, 74, 10),
    "control": (100, 40, 122, 54),
}
for name, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# Synthesis names a cell after a net, which may belong to another unit, so
# the source line decides for the time base and the name only for a stream.
def region_of(name, cell):
    src = ""
    for attr in cell.attrs:
        if attr.first == "src":
            src = str(attr.second).split("|")[0]
    if src.startswith("rtl/l0tp_timebase.sv:") and int(src.split(":")[1].split(".")[0]) < copy_line:
        return "timebase"
    if src.startswith("tb/unit/store/ooc_spread.sv:"):
        if name.startswith(("sob_", "eob_", "queue_", "ready_for_sob")):
            return "ttc"
        if name.startswith(("ttc_lost", "control_", "core_hold")):
            return "control"
        return None
    for stream in range(5):
        if name.startswith("g_stream[%d]." % stream):
            return "stream%d" % stream
    return None

cells = []
for item in ctx.cells:
    cells.append((item.first, item.second))

# Follow each carry chain, because its cells must share one region.
chain_next = {}
for name, cell in cells:
    if cell.type == "CCU2C" and "COUT" in cell.ports and cell.ports["COUT"].net is not None:
        for user in cell.ports["COUT"].net.users:
            if user.port == "CIN":
                chain_next[name] = user.cell.name
kind = {name: cell for name, cell in cells}
starts = set(name for name, cell in cells if cell.type == "CCU2C") - set(chain_next.values())
chain_region = {}
for start in starts:
    chain = [start]
    while chain[-1] in chain_next:
        chain.append(chain_next[chain[-1]])
    found = [region_of(name, kind[name]) for name in chain]
    found = [region for region in found if region is not None]
    for name in chain:
        chain_region[name] = max(set(found), key=found.count) if found else None

# Place the state and the carry chains. A flip-flop fed by a chain takes
# the chain's region, and a LUT that feeds only one flip-flop takes the
# flip-flop's, because the packer puts each such pair in one slice.
assigned = {}
for name, cell in cells:
    if cell.type == "CCU2C":
        assigned[name] = chain_region.get(name)
for name, cell in cells:
    if cell.type == "DP16KD":
        assigned[name] = region_of(name, cell)
    if cell.type != "TRELLIS_FF":
        continue
    region = region_of(name, cell)
    net = cell.ports["DI"].net if "DI" in cell.ports else None
    driver = net.driver.cell if net is not None and net.driver.cell is not None else None
    if driver is not None and driver.type == "CCU2C" and assigned.get(driver.name) is not None:
        region = assigned[driver.name]
    assigned[name] = region
    if driver is not None and driver.type == "LUT4" and len(net.users) == 1:
        assigned[driver.name] = region
placed = {name: 0 for name in regions}
for name, region in assigned.items():
    if region is not None:
        ctx.constrainCellToRegion(name, region)
        placed[region] += 1
for name, count in placed.items():
    print("region %s: %d cells" % (name, count))
    if count == 0:
        raise SystemExit("region %s matched no cell" % name)
PY

echo "placing and routing, seed $seed"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$out/ooc_spread.json" --pre-pack "$out/regions.py" \
  --seed "$seed" --threads 2 --report "$out/report_$seed.json" \
  -l "$out/nextpnr_$seed.log" > "$out/stdout_$seed.txt" 2>&1
status=$?

grep "^region " "$out/stdout_$seed.txt"
line=$(grep "Max frequency for clock *'clk'" "$out/nextpnr_$seed.log" | tail -n 1)
if [ -z "$line" ]; then
  echo "FAIL clk: no frequency reported (nextpnr exit $status), see $out/nextpnr_$seed.log"
  exit 1
fi
if [ $status -eq 0 ] && echo "$line" | grep -q "PASS at"; then
  echo "PASS spread seed $seed: ${line#*Max frequency for clock }"
  exit 0
fi
echo "FAIL spread seed $seed: ${line#*Max frequency for clock } (nextpnr exit $status)"
exit 1
