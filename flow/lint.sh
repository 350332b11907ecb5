#!/bin/bash
# RTL lint in Verilator and Icarus; synthesis elaborates the same sources in Yosys
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=(rtl/l0tp_pkg.sv $(ls rtl/*.sv | grep -v l0tp_pkg.sv))
out=build/lint
mkdir -p "$out"

# check each variant in Verilator. SYMRSVDWORD is waived because names such as
# "reference" are legal SystemVerilog and Verilator renames them itself;
# DECLFILENAME because several small cells share one file. SYNCASYNCNET is
# waived because each domain reset drives asynchronous-reset flops and also
# enters the reset synchronizers of the crossings as data.
for variant in 0 1; do
  echo "lint: verilator VARIANT=$variant"
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-SYMRSVDWORD -Wno-SYNCASYNCNET -DL0TP_SIM -DL0TP_TRACE \
    -GVARIANT=$variant --top-module l0tp_top "${rtl[@]}"
done

# parse in Icarus
for variant in 0 1; do
  echo "lint: iverilog VARIANT=$variant"
  iverilog -g2012 -DL0TP_SIM -Pl0tp_top.VARIANT=$variant -s l0tp_top -o "$out/icarus_$variant.vvp" "${rtl[@]}"
done
echo "lint: passed"
