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
