#!/bin/bash
# Network modules out of context
set -euo pipefail
cd "$(dirname "$0")/../../.."

seed=${SEED:-1}
out=build/net/ooc/seed$seed
mkdir -p "$out"
rtl=$(echo rtl/l0tp_{pkg,cdc,io_ecp5,rgmii_rx,rgmii_tx,mac_rx,frame_fifo,mac_tx}.sv)
status=0

# synthesize one module, name top [parameter]
synth() {
  local name=$1 top=$2 param=${3:-}
  echo "ooc: synthesize $name"
  yosys -q -l "$out/$name.yosys.log" -p "read_slang -DL0TP_ECP5 --top $top ${param:+-G $param} $rtl;
    hierarchy -check -top $top; synth_ecp5 -nowidelut -top $top;
    tee -q -o $out/$name.stat stat; write_json $out/$name.json"
  printf '%-16s' "$name"
  for cell in LUT4 CCU2C TRELLIS_FF DP16KD PDPW16KD TRELLIS_DPR16X4 MULT18X18D IDDRX1F ODDRX1F EHXPLLL; do
    printf ' %s=%s' "$cell" "$(awk -v c="$cell" '$2 == c { n = $1 } END { print n + 0 }' "$out/$name.stat")"
  done
  echo
}

synth mac_rx_0 l0tp_mac_rx PORT=0
synth mac_rx_5 l0tp_mac_rx PORT=5
synth mac_rx_6 l0tp_mac_rx PORT=6
synth frame_fifo l0tp_frame_fifo
synth mac_tx_0 l0tp_mac_tx PORT=0
synth mac_tx_5 l0tp_mac_tx PORT=5
synth mac_tx_6 l0tp_mac_tx PORT=6
synth rgmii_rx l0tp_rgmii_rx
synth rgmii_tx l0tp_rgmii_tx
synth pll_ttc l0tp_pll_ttc
synth pll_local l0tp_pll_local

# check that the frame FIFO memory sits in block RAM, never in LUTs
ebr=$(awk '$2 == "DP16KD" || $2 == "PDPW16KD" { n += $1 } END { print n + 0 }' "$out/frame_fifo.stat")
lutram=$(awk '$2 == "TRELLIS_DPR16X4" { n += $1 } END { print n + 0 }' "$out/frame_fifo.stat")
if [ "$ebr" -eq 2 ] && [ "$lutram" -eq 0 ]; then
  echo "ooc: frame FIFO in $ebr block RAMs: PASS"
else
  echo "ooc: frame FIFO in $ebr block RAMs and $lutram LUT RAMs: FAIL"
  status=1
fi

# place and route, name clock:MHz ...
place() {
  local name=$1; shift
  local script="$out/$name.clocks.py"
  : > "$script"
  for clock in "$@"; do
    echo "ctx.addClock(\"${clock%%:*}\", ${clock#*:})" >> "$script"
  done
  echo "ooc: place and route $name, seed $seed"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed "$seed" \
    --json "$out/$name.json" --pre-pack "$script" --report "$out/$name.report.json" \
    --log "$out/$name.pnr.log" > /dev/null 2>&1 || true
  if ! grep -q "Program finished normally" "$out/$name.pnr.log"; then
    echo "ooc: nextpnr did not finish for $name: FAIL"
    status=1
    return
  fi
  # the last report is the routed one
  for clock in "$@"; do
    local line
    line=$(grep "Max frequency for clock *'${clock%%:*}'" "$out/$name.pnr.log" | tail -1)
    if [ -z "$line" ]; then
      echo "ooc: no routed figure for ${clock%%:*} in $name: FAIL"
      status=1
    else
      echo "ooc: $name ${line#*: }"
      case "$line" in *FAIL*) status=1 ;; esac
    fi
  done
}

place mac_rx_0 rx_clk:166.7 local_clk:125
place mac_rx_6 rx_clk:166.7 local_clk:125
place frame_fifo wr_clk:166.7 rd_clk:107

# the PHY6 request FIFO is read in local_clk, so time its read side at 125 MHz plus a third
cp "$out/frame_fifo.json" "$out/request_fifo.json"
place request_fifo wr_clk:166.7 rd_clk:166.7

place mac_tx_5 local_clk:166.7
place mac_tx_6 local_clk:166.7

# place one port with its PLLs and I/O cells on the device pins
echo "ooc: place and route one port on its pins, seed $seed"
yosys -q -l "$out/io_check.yosys.log" -p "read_slang -DL0TP_ECP5 --top io_check $rtl tb/unit/net/io_check.sv;
  hierarchy -check -top io_check; synth_ecp5 -nowidelut -top io_check; write_json $out/io_check.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed "$seed" --json "$out/io_check.json" \
  --lpf flow/l0tp.lpf --textcfg "$out/io_check.config" --log "$out/io_check.pnr.log" > /dev/null 2>&1 || true
if grep -q "Program finished normally" "$out/io_check.pnr.log"; then
  grep "Max frequency for clock" "$out/io_check.pnr.log" | tail -4 | sed 's/^Info: */ooc: io_check /'
  grep -q "Max frequency.*FAIL" "$out/io_check.pnr.log" && status=1

  # check that the five receive pins got the 59 taps of SCLK_ZEROHOLD
  taps=$(grep -c "DELAY.DEL_VALUE 0111011" "$out/io_check.config" || true)
  if [ "$taps" -eq 5 ]; then
    echo "ooc: receive pin delays set on $taps pins: PASS"
  else
    echo "ooc: receive pin delays set on $taps pins, not 5: FAIL"
    status=1
  fi
else
  echo "ooc: nextpnr did not finish for io_check: FAIL"
  status=1
fi

exit $status
