# make full for release 1.1

`make full FULL_JOBS=8` ran on 2026-12-24 from 00:49 on a fresh clone of
commit 121fe78 with an empty build folder, beside the two full bursts of
the same clone (runs/burst_spy.md). 121fe78 carries the local_clk fixes
and the core placement rule of runs/local_clk.md; the commits after it up
to the release change documents, run records, the planted-fault table's
line hint and tests only.

## Place and route

Clocks in MHz (`flow/timing_summary.py`), hold met on every routed run, A
seed 1 places the shell and every B run has it locked:

| Clock | Target | A s1 | A s2 | A s3 | A s4 | B s1 | B s2 | B s3 | B s4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 80 | 92.92 | 96.93 | 91.16 | 92.88 | 92.10 | 98.14 | not routed | 92.97 |
| local_clk | 125 | 126.10 | 124.44 (fail) | 133.14 | 126.73 | 127.81 | 124.89 (fail) | not routed | 125.91 |
| rx_clk 0 to 6, slowest | 125 | 144.18 (port 0) | 153.02 (port 4) | 153.54 (port 6) | 160.85 (port 6) | 144.40 (port 0) | 145.12 (port 4) | not routed | 150.63 (port 4) |
| ttc_clk | 40 | 73.69 | 68.50 | 68.62 | 71.75 | 66.00 | 67.85 | not routed | 68.82 |
| router2 iterations | | 70 | 97 | 76 | 49 | 69 | 85 | stopped at 189 | 97 |

A met every clock on seeds 1, 3 and 4 and B on seeds 1 and 4, so both
variants meet on the committed seed and at least one other. No B core
placement was packed, so each was the first attempt of its seed
(`flow/core_packing.py`: 1,400, 1,343, 1,414 and 1,361 tiles with seven or
eight core LUTs for seeds 1 to 4, limit 1,490).

B seed 3 did not route. Its overuse came down to 75 wires at iteration
68 and then climbed as the timing-driven rip-up acted on more failing arcs
(1,469 overused wires and 1,431 timing failures at iteration 189), the
second failure mode of runs/spy_floorplan.md. It was stopped by hand at
01:59 at iteration 189, before its 5,400 s limit, with the count still
rising; `make full` then named it as not routed.

### Worst local_clk paths

| Run | Path | Logic, routing |
|---|---|---|
| A s1, B s2 | transmit MAC of port 5: header byte lookup (`header_index` into `header_next`, `l0tp_mac_tx.sv` line 188), five LUT levels | 1.29, 6.64 and 6.71 ns |
| A s2 | the same lookup in a transmit MAC on the left side | 1.29, 6.74 ns |
| A s4 | the same lookup in the transmit MAC of port 6 | 1.29, 6.60 ns |
| B s1 | MDIO master 0: MDC into the divider's enable through a LUT placed 30 columns away | 0.75, 7.07 ns |

The paths that the fixes of runs/local_clk.md addressed no longer appear.
The header lookup of the transmit MACs is now the limit on four of seven
runs: it selects one of 42 header bytes by a 6-bit index and the ARP flag
in one cycle. It was left as it is for this release; splitting the lookup
over two cycles would need the index one cycle ahead.

Resources of the committed seed (`python3 flow/resources.py`):

| Resource | A | B | Available |
|---|---|---|---|
| LUT4 sites (TRELLIS_COMB) | 38,708 (46.3 %) | 50,736 (60.7 %) | 83,640 |
| of which distributed RAM | 1,416 | 1,504 | |
| distributed RAM write ports (TRELLIS_RAMW) | 354 | 376 | 10,455 |
| flip-flops (TRELLIS_FF) | 39,002 (46.6 %) | 44,594 (53.3 %) | 83,640 |
| block RAM (DP16KD) | 122 (58.7 %) | 134 (64.4 %) | 208 |
| I/O pins (TRELLIS_IO) | 130 | 130 | 365 |
| I/O logic, side banks (IOLOGIC) | 77 | 77 | 224 |
| I/O logic, top and bottom banks (SIOLOGIC) | 17 | 17 | 141 |
| PLLs (EHXPLLL) | 2 | 2 | 4 |
| global clocks (DCCA) | 10 | 10 | 56 |

`runs/placement_A.png` and `runs/placement_B.png` are drawn from seed 1 of
this run by `flow/placement_png.py`.

## Checks

Every check of `make full` passed; the target ended without a failure
line after 108 minutes:

    closure: A met on seeds 1, 3, 4, not met on 2 (committed seed 1): closed
    closure: B met on seeds 1, 4, not met on 2, 3 (committed seed 1): closed
    closure: PASS
    shell_lock: .../B-s1-.../routed.json: 57697 shell cells, 0 moved, 0 missing, 0 extra, 0 with another data input, PASS
    crossing_delays: 16 of 16 rows with paths, 0 unlisted crossings, 0 failures, 7 s
    io_timing: B seed 4: io_timing: PASS
    coverage: variant A 96.2 % (3577 of 3720 lines)
    coverage: variant B 96.2 % (3614 of 3758 lines)
    coverage: merged 96.2 % (3624 of 3766 lines)
    coverage: PASS, every figure at or above 90 %
    netlist: variant A PASS (netlist build 629 s, netlist simulation 540 s, 1266 s in all)
    netlist: variant B PASS (netlist build 857 s, netlist simulation 710 s, 1670 s in all)

The shell comparison passed on B seeds 1, 2 and 4 (57,697 shell cells
each), and the crossing check and the interface timing check on all seven
routed runs. Worst interface margins over the seven runs: TTC outputs
2.49 ns setup and 12.48 ns hold against 1.0 ns, TTC inputs 4.90 ns setup
and 12.06 ns hold, RGMII receive setup 0.45 ns (port 0) with the assumed
zero hold, no routed RGMII transmit skew. Of the uncovered lines, 47 are
unreachable by design, 9 simulation-only, 57 executed but not counted by
Verilator and 29 test gaps, each with its reason in
`flow/coverage_reasons.txt`; none is without one. The netlist smoke case
`full_rate` matched the model and the RTL's outputs in both variants.

Bitstreams of seed 1 (`ecppack --compress`, `sha256sum`):

    31791c05f795e8e26ae678f995d222bea1f117a9163b78c0e2f7bf404742461f  A, 1,276,743 bytes
    7a5cb5bd95a3e0fe7038b9ed46fee182060c06951616306620ed9c63a040dfbd  B, 1,489,835 bytes

## Not checked

B seed 3 has no figures, since it did not route. The runs shared the
machine with the two bursts, so the 108 minutes are not a figure of the
flow alone. The bitstreams were not made a second time from another
clone, so their repeatability rests on runs/release_full.md and the
repeatability records named there.
