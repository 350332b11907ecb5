# make full for release 1.2

`make full FULL_JOBS=8` started on 2026-12-24 at 21:45 on a fresh clone
of commit 7785fea, the RTL, constraints and flow of release 1.2, with an
empty build folder. While its place-and-route ran, the clone was moved to
380b237 and then 2361b77, which change the model, cases, unit benches,
coverage reasons and documents only, and `make coverage-kept` and
`make netlist-smoke-kept-A netlist-smoke-kept-B` were run by hand in it,
so that `make full` keeps their results. The runs shared the machine
with two CI runs and the case runs of the integration.

## Core placements of B

The core of B is placed in a run of B without the lock and taken only
when `flow/core_packing.py` finds it not packed (limit 1,490 tiles with
seven or eight core LUTs):

| Seed | Attempt | Tiles with 7 or 8 core LUTs | Verdict |
|---|---|---|---|
| 1 | seed 1 | 1,555 | packed, placed again with seed 11 |
| 2 | seed 2 | none | reached the time limit in simulated annealing |
| 3 | seed 3 | 1,437 | taken |
| 4 | seed 4 | 1,606 | packed, placed again with seed 14 |

The placements of seeds 11 and 14 ran under the old limit of 5,400 s and
would have reached it while still placing, seed 11 at 00:16. Their
`timeout` wrappers were stopped by hand, so that nextpnr ran on, and each
finished placement was then taken through the steps of
`flow/core_place.sh` by hand: the placed netlist renamed, the core
extracted with `flow/shell_lock.py extract-core`, `flow/core_packing.py`
run on it, and the placement taken when it was not packed.

| Seed | Attempt | Tiles with 7 or 8 core LUTs | Verdict |
|---|---|---|---|
| 1 | seed 11 | 1,353 | taken |
| 4 | seed 14 | 1,376 | taken |


## Place and route

### First pass: the time limit

In the first pass, eight runs shared the machine with two CI runs, the
coverage run, both netlist smoke cases and the case runs of the
integration. HeAP's iterations took 40 to 1,080 s, against well under a
minute on an idle machine in earlier records, and four runs reached
`PNR_TIMEOUT`, then 5,400 s, while still placing:

| Run | Where it stopped |
|---|---|
| A seed 1 | HeAP iteration 22, legal wire length 474,487 against 276,337 solved |
| A seed 3 | HeAP iteration 18 |
| A seed 4 | HeAP iteration 16 |
| B core placement, seed 2 | simulated annealing after HeAP, iteration 25 |

A seed 2 finished inside the limit, with HeAP taking 4,103 s and router2
306 s. Since A seed 1 places the shell, no B run could start. The limit
only guards against a router that never finishes, so it was raised to
9,000 s in the Makefile, and A seed 1 was started again on its own at
23:41 with the machine otherwise running two B core placements.

A seed 2 (`flow/timing_summary.py`), hold met on every clock:

| Clock | Target | A s2 |
|---|---|---|
| core_clk | 80 | 94.92 |
| local_clk | 125 | 129.48 |
| rx_clk 0 to 6, slowest | 125 | 137.51 (port 4) |
| ttc_clk | 40 | 68.12 |

### Second pass

A seed 1 placed again on a lightly loaded machine (HeAP 4,736 s, 22
iterations) and met every clock. The shell was taken from it, and B was
placed and routed on seeds 1, 3 and 4 with the shell and its own core
placement locked. The checks of `make full` then ran with `FULL_RUNS` set
to the runs that had finished (A seeds 1 and 2, B's core placements of
seeds 1, 3 and 4 and B's locked runs of those seeds), while A seeds 3 and
4 were still placing under the new limit. B's core placement of seed 2 was
not run again.

Clocks in MHz (`flow/timing_summary.py`), hold met on every routed run:

| Clock | Target | A s1 | A s2 | A s3 | A s4 | B s1 | B s2 | B s3 | B s4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 80 | 83.63 | 94.92 | not finished | 86.02 | 81.37 | not run | 84.82 | 83.26 |
| local_clk | 125 | 127.53 | 129.48 | | 129.65 | 123.99 (fail) | | 128.73 | 122.94 (fail) |
| rx_clk 0 to 6, slowest | 125 | 142.88 (port 3) | 137.51 (port 4) | | 136.05 (port 4) | 150.81 (port 6) | | 140.19 (port 6) | 149.88 (port 4) |
| ttc_clk | 40 | 61.93 | 68.12 | | 70.23 | 66.43 | | 69.09 | 70.34 |
| router2 iterations | | 103 | 72 | | 108 | 150 | | 169 | 107 |

A seed 4, placed again under the new limit (HeAP 4,523 s), finished
after the second pass and met every clock; its crossing check and
interface timing check, run by hand with the commands of `make full`,
passed. A meets every clock on seeds 1, 2 and 4, so A is closed. B meets every clock
on seed 3 only and misses local_clk on the committed seed 1 by 0.8 % and
on seed 4 by 1.6 %, so B is not closed.

### Worst local_clk paths

| Run | Path | Logic, routing |
|---|---|---|
| A s1 | transmit MAC of port 6, header byte selection, five LUTs | 1.29, 6.55 ns |
| A s2 | local_clk reset copy of a unit into the DOMAIN_RESET pulse logic | 0.68, 7.04 ns |
| B s1 | farm packetizer: `scan` into its own clock enable through six LUTs (`scan != written`, the marker and first-of-burst flags of the slot, `resume`) | 1.48, 6.59 ns |
| B s3 | MDIO master 0, MDC into the core state synchronizer's enable | 0.94, 6.83 ns |
| B s4 | transmit side of port 5, five LUTs, the depth of the header byte selection | 1.29, 6.84 ns |

B seed 1's path is new in this release. The first-of-burst stop put the
slot's `first` flag and the `resume` compare of `scan` with `pointer` into
the enable of `scan`, beside the marker flag and `scan != written`, six
LUT levels where the out-of-context run of the trigger path met local_clk
at 170.9 to 184.8 MHz. In B the shell's placement is A's, and the same
path met in A seed 1; B's wider core left its nets longer detours. The
fix for the next layout is to register the slot's marker and first flags
with `scan` and to compute `resume` a cycle ahead, so that the enable
takes two LUTs.

Resources of the committed seed (`python3 flow/resources.py`):

| Resource | A | B | Available |
|---|---|---|---|
| LUT4 sites (TRELLIS_COMB) | 39,479 (47.2 %) | 51,507 (61.6 %) | 83,640 |
| of which distributed RAM | 1,416 | 1,504 | |
| distributed RAM write ports (TRELLIS_RAMW) | 354 | 376 | 10,455 |
| flip-flops (TRELLIS_FF) | 39,610 (47.4 %) | 45,202 (54.0 %) | 83,640 |
| block RAM (DP16KD) | 122 (58.7 %) | 134 (64.4 %) | 208 |
| I/O pins, I/O logic, PLLs, global clocks | as in release 1.1 | as in release 1.1 | |

Both variants take 771 LUT4 sites and 608 flip-flops more than in release
1.1, all of it in the shell, mostly the core scaler bank's wider counters.
`runs/placement_B.png` is drawn from B seed 1 of this run by
`flow/placement_png.py`; `runs/placement_A.png` is drawn from A seed 1 of
c6f6ecd (`runs/release12_relayout.md`).


## Checks

The second pass ended with `full: FAILED`, on the closure check alone:

    shell_lock: .../B-s1-.../routed.json: 59076 shell cells, 0 moved, 0 missing, 0 extra, 0 with another data input, PASS
    shell_lock: .../B-s3-.../routed.json: 59076 shell cells, 0 moved, 0 missing, 0 extra, 0 with another data input, PASS
    shell_lock: .../B-s4-.../routed.json: 59076 shell cells, 0 moved, 0 missing, 0 extra, 0 with another data input, PASS
    crossing_delays: 16 of 16 rows with paths, 0 unlisted crossings, 0 failures (each of the five routed runs)
    io_timing: PASS (each of the five routed runs)
    closure: A met on seeds 1, 2, not met on 3, 4 (committed seed 1): closed
    closure: B met on seeds 3, not met on 1, 2, 4 (committed seed 1): not closed
    closure: FAIL

The crossing check first failed on A seed 2 of the first pass: three new
level synchronizers (the TTC sender's stop and quiet flags and the
register port's cut) were not yet listed in the clock and reset plan, and
the outcome FIFO's part of its data row found no path, because every read
path of that FIFO now goes through up to four LUTs into the sent flag's
write enable, which the check leaves to the clock constraint. The plan
now lists the three, and a RAM part whose only read paths are deeper than
one LUT no longer fails (f01ed8c).

Worst interface margins over the five routed runs: TTC outputs 2.49 ns
setup and 12.48 ns hold against 1.0 ns, TTC inputs 5.62 ns setup and
12.05 ns hold, RGMII receive setup 0.45 ns (port 0) with the assumed zero
hold, no routed RGMII transmit skew.

Bitstreams of seed 1 (`ecppack --compress`, `sha256sum`). B's misses
local_clk and is not a release image:

    f3ab10fe53ceea873e0cb76a11863bfa0db0a381bd1d0ddb1504fadab3cc009e  A, 1,292,488 bytes
    716d1ed3df902046caca352246098103cb25642ab3b90424f856d625fd84bf9d  B, 1,511,070 bytes

Line coverage (`make coverage-kept` on 2361b77, 531 s):

    coverage: variant A 96.3 % (3688 of 3830 lines)
    coverage: variant B 96.3 % (3725 of 3868 lines)
    coverage: merged 96.4 % (3735 of 3876 lines)
    coverage: 47 uncovered lines: unreachable by design
    coverage: 9 uncovered lines: simulation-only code
    coverage: 57 uncovered lines: executed but not counted by verilator
    coverage: 28 uncovered lines: test gaps
    coverage: 0 uncovered lines: no reason recorded
    coverage: PASS, every figure at or above 90 %

The first coverage run, on 380b237, failed: the reason for the clock
monitor's missing-clock line matched no uncovered line, because
`rx6_clock_loss_request` stops RXC of PHY6 and covers it. The reason was
removed in 2361b77.

Netlist smoke case `full_rate` on the synthesized netlists (380b237):

    netlist: variant A PASS (netlist build 1636 s, netlist simulation 765 s, 2660 s in all)
    netlist: variant B PASS (netlist build 2137 s, netlist simulation 1139 s, 3552 s in all)

## Not checked

- B is not closed: local_clk misses on the committed seed 1 and on seed
  4. The cause of seed 1's miss and its fix are above; no run was made
  with the fix.
- B's core placement of seed 2 was not run again after it reached the
  old limit, so B seed 2 has no figures.
- A seed 3 was still placing under the new limit when this record was
  written.
- The bitstreams were not made a second time from another clone.
