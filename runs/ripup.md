# local_clk on the RTL of 3627e3a, and router2's timing-driven rip-up

Runs of 2026-12-23 on commit 3627e3a (TTC outputs from ODDRX1F cells, TTC
PLL fed back from CLKOS) in the floorplan of 24089f7, B placing the shell
on seed 1 and A locked to it, as `make full` does.

## Cause

The RTL change touched only the shell, and every placement came out anew.
local_clk, met on the committed seed of 24089f7, missed on B seed 1 and on
all four A seeds locked to its shell:

| Run | core_clk | local_clk | slowest rx_clk | ttc_clk |
|---|---|---|---|---|
| A s1 | 96.51 | 114.78 | 147.45 | 82.39 |
| A s2 | 102.35 | 111.67 | 149.95 | 81.51 |
| A s3 | 98.82 | 122.31 | 154.20 | 80.98 |
| A s4 | 101.39 | 116.35 | 163.69 | 82.91 |
| B s1 | 91.15 | 115.82 | 153.37 | 85.09 |
| B s2 | 99.18 | 125.87 | 133.10 | 76.86 |
| B s3 | not routed | | | |
| B s4 | 96.22 | 117.58 | 151.61 | 69.02 |

B seed 3 stood at 37 to 45 overused wires after 580 router2 iterations and
was stopped. Every worst local_clk path was a different one, and each was
routing: on B seed 1 from the scalers' forced-copy flag through the copy
FIFO read to the bank write data, four LUTs with 7.52 of 8.63 ns routing;
on the A seeds the transmit MAC of port 5 (7.24 ns routing), the scaler
copy FIFO's read pointer (7.84 ns), the endpoint's register address into
the reload synchronizer (7.06 ns) and an MDIO master into the core state
synchronizer (7.84 ns of 8.59 ns). Logic was 0.75 to 1.61 ns in all of
them.

## Fix

nextpnr's `--router2-tmg-ripup` lets router2 rip up and reroute critical
connections by timing, not only overused wires. The same placements
(HeAP gives the same placement for the same netlist, settings and seed,
and the router option does not reach the placer; B seed 1 repeated its
placer figures, timing cost 3797 and wire length 387,721, iteration for
iteration) were routed again with it:

| Run | local_clk before | local_clk with rip-up | core_clk | router2 iterations |
|---|---|---|---|---|
| B s1 | 115.82 | 125.22 | 91.15 to 93.78 | 64 to 91 |
| B s4 | 117.58 | 127.96 | 96.22 to 94.33 | 61 to 79 |

A seed 1 placed with the shell's window registers in their stripes' shell
columns (runs/shell_in_a.md) and routed with the rip-up met every clock:
core_clk 102.15, local_clk 129.94, slowest rx_clk 155.84 (port 6), ttc_clk
78.29 MHz, in 64 iterations.

The Makefile passes `--router2-tmg-ripup` to every run (as the default of
`PNR_EXTRA`, which is part of each run folder's hash). The results of the
full runs with it are in runs/shell_in_a.md and the README.

## Not checked

The rip-up was tried on these three placements only before it went into
every run; it costs router2 up to 40 % more iterations here. It does not
change the placement, so a placement that cannot meet a clock is not
helped.
