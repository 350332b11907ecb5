# Full-size runs of commit 451c6ce: both variants routed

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
HeAP with a maximum placement density of 0.7 instead of 0.9 spreads it over
more of the die, and router2 then converged. The flow now uses it for B.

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

| Clock | Target | A | B |
|---|---|---|---|
| core_clk | 80 MHz | 69.56 MHz | 69.08 MHz |
| local_clk | 125 MHz | 89.76 MHz | 65.86 MHz |
| rx_clk, slowest port | 125 MHz | 102.63 MHz (port 2) | 127.96 MHz (port 6) |
| ttc_clk | 40 MHz | 91.32 MHz | 94.27 MHz |

Ports 0, 2 and 6 miss 125 MHz in A; every receive clock meets it in B.
Hold is not analysed by this nextpnr (the log has no hold section), so it is
unchecked.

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

`placement_A.png` and `placement_B.png` are written by
`flow/placement_png.py` from the routed netlists of the A static run and the
B heap run. Red is the variant core, blue the stores, yellow the receive
side, brown the transmit side, purple the trigger path, green the control
block and scalers, cyan the time base. The heap placement of B keeps the
core together in the centre and the control block on the right; the static
placement of A mixes every unit.

## Not done

No floorplan is fixed and the shell is not placed once for both variants.
Seeds other than 1 were not run. The timing figures above are before the
fixes of commits c9555e8 and later.
