# B routing: the placer's timing weight and a block RAM payload

Runs of 2026-12-21 on the netlist of commit 68a009e (shell folder
`shell-e2b7b6753e77`, core `core-B-cd5666187c92`, the same netlist as the
CI run of commit 39b8526), nextpnr-ecp5 0.11, router2,
`--timing-allow-fail`, HeAP with `--placer-heap-beta 0.7`,
`--parallel-refine --threads 3`. Up to five runs shared the machine, so the
wall times are high.

## Cause

The router2 heat maps of the earlier B runs (runs/pnr_second.md) put the
overuse on the variant core's nets: the payload written into the ordering
buffer, the per-mask selection of lane results and the lanes. In nextpnr's
HeAP placer each connection's weight grows with the timing weight times a
power of its criticality (the fourth power for this architecture, as read
in the nextpnr source). With core_clk failing, many core connections are
near-critical, and the reading here is that at the default weight of 10 the
analytic placement pulls the core into a block denser than router2 can
wire. Two ways out were tried: take the payload out of the fabric into
block RAM, and lower the timing weight.

## Runs

Overused wires after router2 iterations 5, 10, 15 and 20. The runs r1 to
r4 are of a change to the ordering buffer on top of 68a009e that was not
committed (below).

| Run | Netlist | Timing weight | Seed | Iter 5 | 10 | 15 | 20 | Result |
|---|---|---|---|---|---|---|---|---|
| e1 | 68a009e | 10, density 0.5 | 1 | 15,989 | 8,960 | | | stopped at iteration 10 |
| e2 | 68a009e | 3 | 1 | 8,484 | 1,837 | 403 | 158 | routed at iteration 53, 559 s |
| e3 | 68a009e | 3 | 2 | 9,958 | 1,918 | 500 | 189 | routed at iteration 69, 778 s |
| r1 | payload in block RAM | 10 | 1 | 12,278 | 4,952 | 3,458 | 3,393 | rising to 4,469 at 25, stopped |
| r2 | payload in block RAM | 10 | 2 | 13,872 | | | | 7,853 at 9, stopped |
| r3 | payload in block RAM | 3 | 1 | 11,842 | 4,577 | 2,741 | | 2,599 at 28, stopped |
| r4 | payload in block RAM | 3 | 2 | 19,395 | | | | 15,609 at 7, stopped |
| m1 | 68a009e, `make bit VARIANT=B` | 3 | 1 | 8,690 | 1,797 | 475 | | routed at iteration 58, 708 s, packed |

For comparison, the CI settings at weight 10 on this netlist gave 8,788
overused wires at iteration 10 with seed 1 and did not converge with seeds
2 to 5 (runs/pnr_second.md).

Density 0.5 (e1) left the overuse where it was: its HeAP iterations and
final legal wirelength (460,537) are identical to those of the CI settings
at density 0.7, so the density setting does not act on this design.

The block RAM payload (r1 to r4) writes each source's 183-bit payload into
block RAM instead of 46 distributed RAMs per source: 220 TRELLIS_DPR16X4
fewer (295 to 75) and 25 DP16KD more in the B core. It passed every
top-level case, and a planted early slot release made its collision
assertion fire. But HeAP's final legal wirelength rose from 428,000 to
460,000 (this netlist) to 532,000 to 563,000, because the block RAM sites
lie in fixed rows and pull the core towards them, and router2 did worse
than with the distributed RAM at either weight. The change was not kept.

Timing weight 3 routed B with both seeds tried, and also in the make-flow
run m1, which is what CI runs. The cost in timing is not clear from three
runs: core_clk reached 56.7 MHz (e2), 70.0 MHz (e3) and 66.4 MHz (m1),
against 69.8 MHz in the one B run at weight 10 that routed (commit 451c6ce).
A routes at weight 10 and keeps it.

## Run m1 (the CI flow on commit 68a009e with weight 3)

`make bit VARIANT=B` from a worktree: 1,045 s HeAP, 403 s parallel
refinement (two threads), 708 s router2, 36 minutes in all beside two other
place-and-route runs; bitstream 1,393,232 bytes (not kept).

    $glbnet$core_clk        66.44 MHz  target  80.00  FAIL
    $glbnet$local_clk       80.87 MHz  target 125.00  FAIL
    $glbnet$phy_rxc[1]     119.95 MHz  target 125.00  FAIL
    $glbnet$phy_rxc[6]     115.30 MHz  target 125.00  FAIL
    $glbnet$ttc_clk         94.26 MHz  target  40.00  PASS
    crossing_delays: 12 of 12 rows with paths, 0 unlisted crossings, 0 failures

The other five receive clocks meet 125 MHz. Utilisation: 42,906
TRELLIS_COMB, 43,826 TRELLIS_FF, 424 TRELLIS_RAMW, 106 DP16KD.
The log of m1 lists no hold violation after routing (`runs/hold.md`).
`placement_B.png` was first drawn from this run by `flow/placement_png.py`
(redrawn since, below).

The worst core_clk path in e3 is the SOB decision: the trigger queue's
ready-for-SOB term crosses the die to the time base (3.8 ns of routing) and
the decision then fans out to the burst state (3.5 ns). The worst local_clk
path in e3 is a unit reset of the control block that crosses the die to the
configuration copy (10.9 ns of routing).

## Flow

The Makefile places B with timing weight 3 and A with 10, and CI places,
routes and packs both variants. The parallel refinement is not bit-for-bit
repeatable: m1 and e2 had the same options and identical HeAP iterations,
but their refinements differed by the fifth iteration. e2 was run without
the detailed timing report and the routed netlist output, which should not
change placement; this was not checked.

## CI run of commit c71f80d

`.ci/run` from a clean clone with an empty HOME passed every step in
2,345 s, beside three other place-and-route runs on the same machine. The
listed misses failed as listed and 32 of 38 case runs passed. A and B were
placed, routed and packed, each with seed 1 (B at timing weight 3); the
bitstreams are 1,174,297 bytes (A) and 1,379,846 bytes (B), not kept.

    A  $glbnet$core_clk        75.22 MHz  target  80.00  FAIL
    A  $glbnet$local_clk       90.71 MHz  target 125.00  FAIL
    A  $glbnet$phy_rxc[5]     124.95 MHz  target 125.00  FAIL
    A  $glbnet$ttc_clk         99.99 MHz  target  40.00  PASS
    B  $glbnet$core_clk        72.82 MHz  target  80.00  FAIL
    B  $glbnet$local_clk       79.62 MHz  target 125.00  FAIL
    B  $glbnet$phy_rxc[1]     123.41 MHz  target 125.00  FAIL
    B  $glbnet$ttc_clk         96.67 MHz  target  40.00  PASS
    crossing_delays: 12 of 12 rows with paths, 0 unlisted crossings, 0 failures (A and B)

The other receive clocks meet 125 MHz. B's router2 converged at iteration
58 as in m1, but with other figures (m1: 66.4 MHz on core_clk), which is
the non-repeatable refinement noted above.

## A later netlist

A worktree on top of commit 68a009e registered the frame FIFO's output and
the trigger queue's ready-for-SOB flag (shell folder `shell-c49983e05e70`,
same B core). B with weight 3 and seed 1 stalled there: router2 stood at
7,768 overused wires at iteration 10 and 6,805 at 14, and was stopped. So
weight 3 does not make B's routing independent of the placement found, and
CI now runs `flow/pnr_race.py`: seeds 1, 2 and 3 side by side (four seeds
since commit 491f238, below), a seed still above 1,000 overused wires at
iteration 20 is stopped (the converging B runs here and in
runs/pnr_second.md had 73 to 198 there, the stalled ones more than 3,000),
and the first seed that routes is packed.

## Three timing changes and the first seed race

The frame FIFO's output is now a register: the head word moves from the
block RAM output into flip-flops whenever they are empty or being read, so
the reader no longer sees the RAM's 4.3 ns clock-to-out (A's worst core_clk
path in the CI run of commit 39b8526). The trigger queue's ready-for-SOB
flag is registered; a TTC loss still holds the time base at once through
its own input. The reset synchronizer's flip-flops are kept: synthesis had
merged the synchronizers of one clock that share an input, so that one
flip-flop reset every transmit MAC and the control block across the die
(A's worst local_clk path in the CI run of commit c71f80d). Unit benches
(network, trigger path), lint and every top-level case were run on the
change: 32 of 38 case runs pass, the six listed misses fail as listed.

Runs on this netlist (shell folder `shell-ae1320e2506a`), beside up to five
other place-and-route runs:

| Run | Result |
|---|---|
| A, seed 1 | routed, crossings 12 of 12 met |
| B, seed 1 | HeAP stopped: no legal site found for one reset synchronizer flip-flop after 10,001 attempts |
| B, seed 2 | stopped by the race at router2 iteration 20 with 1,003 overused wires (1,538 at 15) |
| B, seed 3 | routed at iteration 50 and packed, 39 minutes after the race started; crossings 12 of 12 met |

    A  $glbnet$core_clk        77.27 MHz  target  80.00  FAIL
    A  $glbnet$local_clk      104.82 MHz  target 125.00  FAIL
    A  $glbnet$phy_rxc[6]     124.16 MHz  target 125.00  FAIL
    A  $glbnet$ttc_clk         90.62 MHz  target  40.00  PASS
    B  $glbnet$core_clk        75.95 MHz  target  80.00  FAIL
    B  $glbnet$local_clk       89.32 MHz  target 125.00  FAIL
    B  $glbnet$ttc_clk         95.95 MHz  target  40.00  PASS

Every receive clock of B and the other six of A meet 125 MHz. A's worst
core_clk path is now the SOB decision into the store's window registers,
and its worst local_clk path lies inside the transmit MAC (seven LUTs of
its state machine). Against the CI run of c71f80d, A gained 2.1 MHz on
core_clk and 14.1 MHz on local_clk and B 3.1 and 9.7 MHz; one run each, so
part of that may be placement.

Seed 2 was falling slowly when it was stopped, and an earlier B run at
weight 10 with 1,517 overused wires at iteration 20 rose to 7,527 by
iteration 39 (runs/pnr_second.md, seed 3), so the bound stays. Of the
eight B runs at weight 3 with the distributed RAM payload five routed, one stalled, one was stopped near the bound
and one failed in placement, so CI now races four seeds.

## CI run of commit 491f238

`.ci/run` from a clean clone with an empty HOME passed every step in
2,127 s on an otherwise idle machine. 32 of 38 case runs passed and the six
listed misses failed as listed; the six planted faults were caught. In
B's race seed 1 failed in placement as before (HeAP is repeatable), and
seed 3 routed at router2 iteration 55 and was packed 31 minutes after the
race started, when seed 2 stood at 2,373 overused wires (iteration 11) and
seed 4 at 666 (iteration 19).

    A  $glbnet$core_clk        79.47 MHz  target  80.00  FAIL
    A  $glbnet$local_clk       99.87 MHz  target 125.00  FAIL
    A  $glbnet$ttc_clk        110.56 MHz  target  40.00  PASS
    B  $glbnet$core_clk        72.57 MHz  target  80.00  FAIL
    B  $glbnet$local_clk       85.95 MHz  target 125.00  FAIL
    B  $glbnet$ttc_clk         93.67 MHz  target  40.00  PASS
    crossing_delays: 12 of 12 rows with paths, 0 unlisted crossings, 0 failures (A and B)

Every receive clock meets 125 MHz in both variants. Utilisation: A 29,525
TRELLIS_COMB, 39,704 TRELLIS_FF, 241 TRELLIS_RAMW, 106 DP16KD; B 42,900,
44,176, 424 and 106. Bitstreams 1,181,141 bytes (A) and 1,383,845 bytes
(B), not kept. `placement_A.png` and `placement_B.png` are now drawn from
this run's routed netlists (B seed 3). Red is the variant core, blue the
stores, yellow the receive side, brown the transmit side, purple the
trigger path, green the control block and scalers, cyan the time base.

A's worst core_clk path is the store's write address into a block RAM 54
columns away (5.0 ns of routing in one net, 10.3 ns of routing in all); its
worst local_clk path is inside the PHY6 request FIFO, from the block RAM's
output (4.1 ns clock-to-out) through the fetch decision back to the RAM's
clock enable.

## CI run of commit 0ac9b0f (same netlist as 491f238)

Commit 0ac9b0f changes documents only, so its netlists are those of
491f238. `.ci/run` from a clean clone with an empty HOME passed every step
in 2,299 s. B's race went as before: seed 1 failed in placement and seed 3
routed and was packed 34 minutes after the race started.

    A  $glbnet$core_clk        85.23 MHz  target  80.00  PASS
    A  $glbnet$local_clk      110.10 MHz  target 125.00  FAIL
    A  $glbnet$phy_rxc[0]     116.00 MHz  target 125.00  FAIL
    A  $glbnet$ttc_clk         87.31 MHz  target  40.00  PASS
    B  $glbnet$core_clk        73.67 MHz  target  80.00  FAIL
    B  $glbnet$local_clk       84.88 MHz  target 125.00  FAIL
    B  $glbnet$ttc_clk         94.10 MHz  target  40.00  PASS
    crossing_delays: 12 of 12 rows with paths, 0 unlisted crossings, 0 failures (A and B)

The other receive clocks meet 125 MHz. On the same netlist and settings,
A's core_clk moved from 79.47 to 85.23 MHz and its local_clk from 99.87 to
110.10 MHz between two CI runs, and receive port 0 went from passing to
116.0 MHz. The parallel refinement is not repeatable, so a single run's
Fmax carries a spread of several MHz; a clock counts as met only when it
meets its target in every run.
