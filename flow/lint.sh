#!/bin/bash
# RTL lint with the three front ends
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=(rtl/l0tp_pkg.sv $(ls rtl/*.sv | grep -v l0tp_pkg.sv))
out=build/lint
mkdir -p "$out"

# check each variant in Verilator. SYMRSVDWORD is waived because names such as
# "reference" are legal SystemVerilog and Verilator renames them itself;
# DECLFILENAME because several small cells share one file.
for variant in 0 1; do
  echo "lint: verilator VARIANT=$variant"
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-SYMRSVDWORD -DL0TP_SIM -DL0TP_TRACE \
    -GVARIANT=$variant --top-module l0tp_top "${rtl[@]}"
done

# elaborate in Yosys for the device
for variant in 0 1; do
  echo "lint: yosys read_slang VARIANT=$variant"
  yosys -q -l "$out/slang_$variant.log" -p "read_slang -DL0TP_ECP5 --top l0tp_top -G VARIANT=$variant ${rtl[*]}; hierarchy -check -top l0tp_top"
done

# parse in Icarus
for variant in 0 1; do
  echo "lint: iverilog VARIANT=$variant"
  iverilog -g2012 -DL0TP_SIM -Pl0tp_top.VARIANT=$variant -s l0tp_top -o "$out/icarus_$variant.vvp" "${rtl[@]}"
done
echo "lint: passed"
