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

@@PACKING@@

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

A seed 1 was placing again at the time of this record, and B's locked
runs wait for it.

## Checks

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

- The closure check, the shell comparison, the crossing check and the
  interface timing check, and the bitstreams, wait for A seed 1 and B's
  locked runs.
- A seeds 3 and 4 and B's core placement of seed 2 have not been run
  again under the new limit.
