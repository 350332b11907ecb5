# B core placements judged by routing demand

Release 1.2's second layout (`runs/release12_relayout.md`) left B without
a routed run: every locked run of c6f6ecd stalled in router2, including
one on a core placement of 1,424 full tiles, under the packing limit of
1,450, while one of 1,413 came within 8 overused wires. This record
follows the stalls to their cause and replaces the packing count with an
estimate of routing demand.

## Where the stalled runs are congested

The locked run of B seed 4 on seed 24's core placement (stalled), and that
of B seed 1 of 7785fea on seed 11's core placement (routed in 150
iterations), were run again by hand with `--router2-heatmap`, with the
same options, shell placement and core placement as `make pnr-run`. Both
repeated their earlier runs iteration for iteration (seed 4: 13,453
overused wires at iteration 5 and 8,390 at 7; seed 1 of 7785fea: 867 at
16 and routed at 150), so router2 is repeatable for a given placement and
seed.

Overuse by tile rows of six, iteration 12 (sum of each tile's overused
wire count; y 2 to 45 is the core band, 46 to 93 the shell):

| Run | y 18-23 | y 24-29 | y 30-35 | y 36-41 | y 42-47 | y 48-53 | y 54-59 | total |
|---|---|---|---|---|---|---|---|---|
| B s4, core attempt 24 (stalled) | 654 | 1,039 | 673 | 639 | 1,098 | 1,837 | 767 | 8,389 |
| B s1 of 7785fea, core attempt 11 (routed) | 254 | 197 | 138 | 114 | 395 | 1,099 | 395 | 3,531 |

Both are congested on the shell side of the boundary (y 48 to 53). The
stalled run has in addition a block of the core band, x 53 to 61 and
y 24 to 31, with the highest counts of the run (28 at X58/Y29). The
placement puts 530 cells of the masks' stream parts, 487 of the lanes and
146 of the configuration copies in that block, and the nets with most
overuse at iteration 12 are those of the masks' stream parts (803 overused
wire-uses on 470 nets), the lanes (737 on 444), the window inputs (556 on
322) and the core's configuration copies (407 on 239). The stall comes
from a dense block of core logic that the count of full tiles does not see.

## An estimate of routing demand

`flow/core_congestion.py` reads the placed netlist of B placed without the
lock and spreads each net of 2 to 40 pins evenly over its bounding box
(RUDY: half-perimeter length over area, in tile lengths per tile). The
figure is the 99th percentile over the 5,043 logic tiles of the core band.
It takes about 5 s a placement.

| Placement (build) | Full tiles | Demand, 99th percentile | Locked run |
|---|---|---|---|
| seed 11 (7785fea) | 1,353 | 104.7 | routed, 150 iterations |
| seed 3 (7785fea) | 1,437 | 109.5 | routed, 169 iterations |
| seed 14 (7785fea) | 1,376 | 111.0 | routed, 107 iterations |
| seed 11 (c6f6ecd) | 1,413 | 105.0 | 8 overused wires at 323, churned on timing |
| seed 4 (c6f6ecd) | 1,475 | 114.7 | stalled, 2,492 at 21 |
| seed 1 (c6f6ecd) | 1,490 | 115.4 | stalled, 3,404 at 20 |
| seed 24 (c6f6ecd) | 1,424 | 118.7 | stalled, 2,590 at 21 |
| seed 22 (c6f6ecd) | 1,517 | 121.1 | stalled, 5,788 at 15 |
| seed 23 (c6f6ecd) | 1,505 | 122.6 | stalled, 2,980 at 21 |

The figure separates the two groups (111.0 and below, 114.7 and above)
where the count of full tiles does not (1,424 stalled, 1,413 and 1,353
routed or came close). `flow/core_place.sh` now judges each attempt by it,
with the limit at 113.0, and places again with the seed plus 10 up to plus
50; the full-tile count is written beside each verdict for the record.
Nine placements are few: the limit stands until a placement on either
side of it does otherwise.

## New placements under the figure

Attempts 32, 33, 34, 41, 42, 43, 44, 52 were placed by hand with the
command of `flow/core_place.sh` (the options of `make core-place`,
`L0TP_SHELL_WINDOWS=1`) and copied with the earlier attempts into the
core placement folders of the new judge, where `make pnr` judged them:

| Seed | Attempts, figure (full tiles) | Taken |
|---|---|---|
| 1 | 1: 115.4 (1,490); 11: 105.0 (1,413) | 11 |
| 2 | 2: 122.3 (1,563); 12: 129.2 (1,543); 22: 121.1 (1,517); 32: 117.9 (1,497); 42: 107.3 (1,343) | 42 |
| 3 | 3: 124.1 (1,583); 13: 131.5 (1,613); 23: 122.6 (1,505); 33: 128.0 (1,613); 43: 109.1 (1,436) | 43 |
| 4 | 4: 114.7 (1,475); 14: 140.3 (1,557); 24: 118.7 (1,424); 34: 108.1 (1,573); 44: 103.4 (1,382) | 34 |

Attempts 41 (128.6) and 52 (129.4, 1,623) were placed ahead of need and
are not taken. Of the 17 placements of this netlist, 5 are within the
limit. Two placements of seeds 1 and 2 with HeAP's timing weight at 1
instead of 3 scored 109.2 and 113.0, no better, so the weight stays.

## The shell of A seed 2

B seed 1's placement of seed 11 had routed to 8 overused wires and then
churned on the shell of A seed 1 (`runs/release12_relayout.md`). Without
the timing-driven rip-up the same run routed in 89 iterations (837 s of
router2) and missed local_clk at 118.78 and core_clk at 73.55 MHz, the
worst paths in the trigger path's queue and packetizer on the shell side
of the boundary (x 79 to 95, y 48 to 55), with single nets of 3.6 to
4.6 ns of routing: the congestion of the boundary rows shows up as
timing, which the rip-up then chases.

The same core placement was locked by hand to the shells of A seeds 2, 3
and 4 of c6f6ecd (`flow/shell_lock.py extract` of each routed netlist),
with the options of `make pnr-run` and B seed 1:

| Shell | Overused at 5 / 10 / 20 | Result | core_clk | local_clk | ttc_clk |
|---|---|---|---|---|---|
| A seed 1 | 12,547 / 3,072 / 553 | 8 at 323, then diverged | | | |
| A seed 2 | 11,785 / 3,144 / 456 | routed at 115 (840 s) | 83.20 | 130.19 | 63.74 |
| A seed 3 | 11,975 / 2,947 / 493 | 414 at 66, 586 at 71, stopped | | | |
| A seed 4 | 11,505 / 2,705 / 501 | routed at 103 (746 s) | 78.62 (fail) | 125.30 | 66.87 |

The mean RUDY of the shell side of the boundary (rows 46 to 55) hardly
differs between the four shells (106.8 to 112.4), so it does not predict
this either. A seed 2 also met every clock in `make full` of c6f6ecd
(core_clk 84.87, local_clk 132.89 MHz), so the shell is now placed in
A's run of seed 2, which becomes A's committed seed; B keeps seed 1
(`COMMITTED_SEED_A`, `COMMITTED_SEED_B` in the Makefile).

## B on the shell of A seed 2

`make pnr VARIANT=B SEED=n` on a159753's flow, in the `make full` build
folder of c6f6ecd. Seed 1 repeated the hand run above wire for wire.
Two locked runs on the attempts that the flow did not take were run by
hand for the record (seed 4 on attempt 44, and on attempt 4).

Locked runs, in MHz (overused wires at iterations 5, 10 and 20):

| Seed | Core attempt (figure) | Overused at 5 / 10 / 20 | Result | core_clk | local_clk | rx_clk, slowest | ttc_clk |
|---|---|---|---|---|---|---|---|
| 1 | 11 (105.0) | 11,785 / 3,144 / 456 | routed at 115 (823 s) | 83.20 | 130.19 | 144.20 | 63.74 |
| 2 | 42 (107.3) | 11,671 / 2,973 / 729 | 264 at 40, then 1,728 at 67 | | | | |
| 3 | 43 (109.1) | 12,383 / 2,991 / 469 | routed at 122 (718 s) | 84.52 | 125.98 | 128.63 | 62.33 |
| 4 | 34 (108.1) | 13,481 / 4,167 / 1,094 | 598 at 40, then 2,181 at 64 | | | | |
| 4, by hand | 44 (103.4) | 11,544 / 3,241 / 601 | routed at 128 | 80.82 | 124.50 (fail) | | 65.78 |
| 4, by hand | 4 (114.7) | 13,789 / 5,246 / - | 3,236 at 18, stopped | | | | |

Seed 3 repeated its hand run (same core placement and shell) iteration for
iteration. Seeds 2 and 4 climbed with the timing-driven rip-up, as the
stalled runs before them, and were stopped by hand at 11:27; `make full`
then started both again, and they were stopped once more, so their
folders hold only the second start's log and the figures above come from
the first. Hold is met on seeds 1 and 3.

What this shows: every placement over the limit that was routed stalled,
so the figure is worth its five seconds, but it is not enough. Of the
five placements within it that were routed on A seed 2's shell, two met
every clock (attempts 11 and 43), one routed and missed local_clk by
0.4 % (attempt 44), and two climbed under the rip-up (attempts 34 and 42,
108.1 and 107.3), and the shell under the core decided the outcome of
attempt 11. What decides between them, beyond the core band's demand, is
not known.

## make full of a159753

`make full` of a159753 in the build folder of `make full` of c6f6ecd
(`runs/release12_relayout.md`), so that A's four runs, the coverage run and
both netlist smoke cases were kept, and B's core placements were the
attempts above:

    coverage: kept from build/checks/coverage-c03d4dfba0f6
    coverage: PASS, every figure at or above 90 %
    netlist smoke B: kept from build/checks/netlist-B-9068f6219dd8-f263b6f5fba6-e934e1ab37b1
    netlist smoke A: kept from build/checks/netlist-A-9068f6219dd8-658cf0466b06-e934e1ab37b1
    == compare the shell placement of B with A, seed 2
    compare: B seed 2 was not routed
    compare: B seed 4 was not routed
    shell_lock: .../B-s1-.../routed.json: 58963 shell cells, 0 moved, 0 missing, 0 extra, 0 with another data input, PASS
    shell_lock: .../B-s3-.../routed.json: 58963 shell cells, 0 moved, 0 missing, 0 extra, 0 with another data input, PASS
    crossing_delays: 16 of 16 rows with paths, 0 unlisted crossings, 0 failures (each of the six routed runs)
    io_timing: PASS (each of the six routed runs)
    closure: A met on seeds 1, 2, 3, 4, not met on none (committed seed 2): closed
    closure: B met on seeds 1, 3, not met on 2, 4 (committed seed 1): closed
    closure: PASS

The committed builds pack into A seed 2, 1,292,747 bytes, SHA-256
`16a09c33759085eef492ece45b36b72a6f9bc16e696b7e236bb3b48f5a5eb1a0`, and B
seed 1, 1,508,278 bytes, SHA-256
`005c0ca30dec35a91de9cd85de301e6c78d7ffe61868a828d08bc4a2e994421f`
(`ecppack --compress`). `runs/placement_A.png` is drawn from A seed 2 and
`runs/placement_B.png` from B seed 1 of this run.

Interface timing of the committed builds: TTC output setup 2.49 ns and
hold 12.48 ns, TTC input setup 5.69 (A) and 5.68 ns (B), hold 12.15 and
12.18 ns, RGMII receive setup 0.45 ns (port 0), transmit skew 0.000 ns.
