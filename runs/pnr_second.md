# Full-size runs of commits 451c6ce and aaff0c8

Commit 451c6ce loads the wide part of the configuration (masks, windows,
control and merge settings) one cycle after an accepted SOB through one kept
enable register per 128 bits, and resets each receive MAC's ARP crossing
from the receive reset alone. Both variants were synthesized from it (shell
folder `shell-d4adea6b850e`, cores `core-A-fccc75ee7ffd` and
`core-B-cd5666187c92`) and placed and routed with nextpnr-ecp5 0.11, seed 1,
`--timing-allow-fail`, router2.

## Runs

| Run | Placer | Result | Place | Route | Wall |
|---|---|---|---|---|---|
| A | static | routed, packed | static and 600 s annealing | 340 s, 54 iterations | 23 min |
| A, `--threads 4` | static | routed, identical result | as above | 324 s | 22 min |
| A, `--parallel-refine --threads 4` | static | stopped: the option does not change the static flow, which still ran the 600 s annealing | | | |
| B | static | stopped after 15 router2 iterations | | overuse 63,734, 13,722 (iteration 5), 6,371 (13), 6,582 (15) | |
| B | heap, `--placer-heap-beta 0.7` | routed | 859 s analytic, 800 s annealing | 487 s, 39 iterations | 36 min |
| A | heap 0.7, `--parallel-refine --threads 6` | routed | 539 s analytic, 450 s refinement | 307 s | 22 min |
| B | heap 0.7, `--parallel-refine --threads 6` | routed | 830 s analytic, 443 s refinement | 532 s, 49 iterations | 31 min |

The B heap run with annealing was packed afterwards by hand with
`ecppack --compress` (1,378,666-byte bitstream, not kept). The last two
runs shared the machine with three other place-and-route
runs, so their wall times are high. The parallel refinement replaces the
annealing only after HeAP; with the static placer the option has no effect.

The static placer left B's router with about ten times A's overuse at every
iteration, and the overuse stopped falling near 6,400 wires, as in the first
B run. The router2 heat map of iteration 14 put the overuse in the left half
of the die, x 24 to 56 and y 16 to 72, and the nets with the most overuse
were those of the variant core:

    2852 u_core.load_payload[]
    1939 u_core.u_masks.mask[]
    1193 u_core.reference_stream[].searched_stream[]
     366 u_control.u_config.image[][]
     337 cfg_active[]

The payload of every source (own fine time and five lane results, 183 bits)
is written into the ordering buffer each phase, and each mask selects the
results of its reference, so the core of B needs many wires in a small area.
HeAP placed the core as one block in the centre of the die, and router2
then converged. The runs were made with `--placer-heap-beta 0.7` (maximum
density 0.7 instead of 0.9), but later runs showed that this setting left
the HeAP iterations unchanged (section on B seeds below), so the placer
itself, not the density setting, made the difference here, and it did not
hold for a later netlist. With the parallel refinement HeAP
also gave A a better core_clk (74.52 MHz against 69.56 MHz) and B a better
local_clk (99.76 MHz against 65.86 MHz), so the flow now places both
variants this way.

## Utilisation

| | A | B |
|---|---|---|
| TRELLIS_COMB | 29,504 (35 %) | 42,879 (51 %) |
| TRELLIS_FF | 39,370 (47 %) | 43,842 (52 %) |
| TRELLIS_RAMW | 241 | 424 |
| DP16KD | 106 (50 %) | 106 (50 %) |
| EHXPLLL | 2 | 2 |
| TRELLIS_IO | 130 | 130 |

## Timing after routing

| Clock | Target | A static | B heap | A heap, refine | B heap, refine |
|---|---|---|---|---|---|
| core_clk | 80 MHz | 69.56 MHz | 69.08 MHz | 74.52 MHz | 69.83 MHz |
| local_clk | 125 MHz | 89.76 MHz | 65.86 MHz | 98.94 MHz | 99.76 MHz |
| rx_clk, slowest port | 125 MHz | 102.63 MHz (2) | 127.96 MHz (6) | 116.59 MHz (6) | 111.20 MHz (6) |
| ttc_clk | 40 MHz | 91.32 MHz | 94.27 MHz | 97.01 MHz | 91.68 MHz |

In the static run of A ports 0, 2 and 6 miss 125 MHz; in the heap run of B
every receive clock meets it. The refined runs miss it on ports 2 and 6 (A)
and 1 and 6 (B).
Hold is not analysed by this nextpnr (the log has no hold section), so it is
unchecked.
That reading was wrong, because nextpnr checks hold after routing and
prints a count only when it finds a violation. None of the routed runs above
has one (`runs/hold.md`).

## Causes of the remaining failures

core_clk in B still fails on the SOB decision, now feeding the smaller
set of flip-flops that are loaded at the SOB itself:

    routing  6.69  14.48 Net u_timebase.sob_take (29,42) -> (105,42)
                         Sink u_timebase.burst_TRELLIS_FF_Q_9.CE

The time base's own burst counter is no longer used after commit c9555e8,
which takes the records' burst number from the scalers. In A the worst
core_clk path is the record builder's word selection in the trigger path
(14.4 ns, 12.4 ns of it routing across the die).

local_clk fails on local_rst in both variants, now into the transmit MACs
(A: 10.5 ns of routing to `g_tx[2]`; B: 12.5 ns through the transmit state
logic). Commit c9555e8 gives each transmit port a reset synchronizer of its
own next to it. The failing receive clocks in A have paths that cross the
die between the MAC and its frame FIFO (8.3 ns of routing in 9.7 ns), which
a floorplan would remove.

## Placement pictures

`placement_A.png` and `placement_B.png` were written by
`flow/placement_png.py` from the routed netlists of the A static run and the
B heap run; both files have since been redrawn from a later CI run
(runs/pnr_third.md), so the description below is of the old pictures. Red is the variant core, blue the stores, yellow the receive
side, brown the transmit side, purple the trigger path, green the control
block and scalers, cyan the time base. The heap placement of B keeps the
core together in the centre and the control block on the right; the static
placement of A mixes every unit.

## Not done

No floorplan is fixed and the shell is not placed once for both variants.
Seeds other than 1 were not run. The timing figures above are before the
fixes of commits c9555e8 and later.

## CI run of commit aaff0c8

`.ci/run` from a clean clone with an empty HOME ran every step. Lint, pins,
model tests, unit benches, the 38 case runs (32 pass, 6 listed misses) and
the planted faults passed, and A placed, routed and packed in 22 minutes:

    $glbnet$core_clk         72.92 MHz  target   80.00  FAIL
    $glbnet$local_clk        98.87 MHz  target  125.00  FAIL
    $glbnet$phy_rxc[6]      131.46 MHz  target  125.00  PASS (slowest port)
    $glbnet$ttc_clk         103.37 MHz  target   40.00  PASS
    crossing_delays: 12 of 12 rows with paths, 0 unlisted crossings, 0 failures

B did not route. Its shell differs from the 451c6ce run only in the record
burst number, the transmit resets and the SOB-without-EOB marker, and its
core is the same, but router2's overuse stood at 8,788 wires after 10
iterations against 1,947 in the 451c6ce run and stayed near 8,450 up to
iteration 14, when the run was stopped (44 minutes into CI). B's routing at
density 0.7 therefore depends on the placement found, not only on the
netlist.

## B seeds on the netlist of commit aaff0c8

B was placed again from the same joined netlist with seeds 2 to 5 and with
the annealing in place of the parallel refinement (seed 1). Runs with
`--placer-heap-beta` 0.5, 0.6 and 0.7 printed identical HeAP iterations up
to iteration 10, where they were stopped, so that setting did not change
this placement; whether it changes any was not established.

| Run | Router2 overuse |
|---|---|
| seed 1, refinement (CI) | 8,788 at iteration 10, 8,438 at 14, stopped |
| seed 1, annealing | 19,066 at iteration 4, 7,900 later, stopped |
| seed 2 | 13,649 at iteration 5, 7,640 later, stopped |
| seed 3 | 3,733 at iteration 10, 1,890 at 15, rising to 3,741 at 32, stopped |
| seed 4 | 12,958 at iteration 5, 7,347 later, stopped |
| seed 5 | 5,302 at iteration 10, stopped |

None converged. B's routing at this utilisation depends on the placement
found, so CI no longer places and routes B; the next step is to take
routing demand out of the variant core (the payload written into the
ordering buffer and the per-mask selection of lane results) or to give it a
floorplan region.

## CI run of commit 39b8526

With B's place and route out of CI and three placer threads, `.ci/run` from
a clean clone with an empty HOME passed every step in 1,830 s. A:

    $glbnet$core_clk         74.19 MHz  target   80.00  FAIL
    $glbnet$local_clk       100.86 MHz  target  125.00  FAIL
    $glbnet$phy_rxc[5]      124.89 MHz  target  125.00  FAIL
    $glbnet$phy_rxc[6]      122.43 MHz  target  125.00  FAIL
    $glbnet$ttc_clk          93.57 MHz  target   40.00  PASS
    crossing_delays: 12 of 12 rows with paths, 0 unlisted crossings, 0 failures

The other five receive clocks meet 125 MHz. Two further B runs on the
netlist of aaff0c8, one without timing-driven placement and one with
router2's alternate weights, had 7,091 overused wires after 9 iterations
and 17,574 after 6, and were stopped.
