# Out-of-context run of the variant core

The variant core (`l0tp_variant_core` with its lanes, masks, ordering buffer
and merger) was synthesized for both variants with Yosys 0.69 (`read_slang`,
`synth_ecp5 -abc9 -nowidelut`, the settings of the project flow) and placed
and routed alone with nextpnr-ecp5 0.11 and router2, the router of the
full-size flow, at 107 MHz, which is 80 MHz plus a third. You repeat the
run with

    tb/unit/variant/ooc.sh 1 2
    tb/unit/variant/ooc.sh 3 4

which calls, for each variant and seed,

    yosys -p "read_slang -DL0TP_ECP5 --top l0tp_variant_core -G VARIANT=<0|1> <rtl>;
      hierarchy -check -top l0tp_variant_core; synth_ecp5 -abc9 -nowidelut -top l0tp_variant_core"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 107 \
      --placer static --router router2 --seed <seed> --json core_<A|B>.json

and prints router2's overused wires at iterations 1, 5, 10 and 20. It fails
when a seed misses 107 MHz or leaves no routed figure or no router2
iteration. `L0TP_OOC_VARIANTS=B` runs one variant only.

## Results

| Variant | LUT4 | CCU2C | LUT RAM (16 x 4) | FF | EBR | LUT sites used | Fmax |
|---|---|---|---|---|---|---|---|
| A | 3,998 | 536 | 92 | 7,319 | 0 | 5,996 | 135.85 MHz (seed 1, run 7) |
| B | 12,608 | 1,616 | 219 | 11,617 | 0 | 18,472 | 103.63 MHz (seed 1, FAIL), 115.18 MHz (seed 2) |

These are the figures of the committed RTL with router2, except A, which
was run before the masks' copies of the fresh mark (run 8) were added. The
RTL before the ordering buffer was narrowed (run 6 below) gave the
following with the default router on four seeds:

| Variant | LUT4 | CCU2C | LUT RAM (16 x 4) | FF | EBR | LUT sites used | Fmax, seeds 1 to 4 |
|---|---|---|---|---|---|---|---|
| A | 4,018 | 516 | 112 | 7,448 | 0 | 6,076 | 169.7, 166.3, 161.8, 170.2 MHz |
| B | 13,173 | 1,596 | 295 | 11,920 | 0 | 19,433 | 137.7, 142.2, 127.4, 143.8 MHz |

"LUT sites used" is nextpnr's TRELLIS_COMB count, which takes each carry cell
as two sites and adds the LUT RAM and its route-through sites. Both variants
use no block RAM and no multiplier, so the core's share of the block RAM
budget is free for the shell.

The B core has the following parts, synthesized one by one (LUT4 plus twice
the carry cells):

| Part | Count | LUT sites each | FF each |
|---|---|---|---|
| Lane | 20 | 347 | 124 |
| Masks, downscaling, control counter | 1 | 7,572 | 4,911 |
| Ordering buffer, 8 tick slots | 1 | 1,855 and 219 LUT RAMs | 1,141 |
| Merger | 1 | 90 | 553 |

The masks take more than the 4,500 LUTs of the estimate, because each of the
16 masks selects 85 bits (found and ID of five streams) out of five
references in 4-input LUTs. The lanes take 6,940 LUTs against the estimate of
18,000. The B core as a whole needs 18,472 LUT sites, 219 LUT RAM write ports
and 11,617 flip-flops. At the 80 % fill that the architecture sets, the
central region therefore needs about 23,100 LUT sites, within the 24,300
planned before the ordering buffer was narrowed and close to the 24,000
LUTs of the estimate.

The B run of seed 2, from its routed report:

    Info: Max frequency for clock 'clk': 115.18 MHz (PASS at 107.00 MHz)

## Cause and fix

The first B run reached 95.9 MHz. Its critical path ran from the open
trigger's tick through two 32-bit compares to the merger's join decision,
which then enabled about 270 flip-flops of the held trigger (10.4 ns, 8.6 ns of
it routing). The merger now gets the tick distance from the previous
candidate and from the first tick that may still send one as two bits each,
computed one stage earlier in the ordering buffer, and it compares the
candidate's fine time with the held time plus the window, precomputed when the
trigger opens. The wide fields of the held trigger are loaded one cycle after
the opening candidate, so the decision only drives the narrow fields.

The lanes were next. Each compared all 15 pairs of the six window entries,
which cost 673 LUT sites a lane and a path of a 9-bit compare and four LUT
levels. The store keeps each slot in fine-time order, so the live entries are
sorted by d, and the nearest entry is either the last negative or the first
non-negative one. The lane now compares only those two, with an equal entry 1
hidden behind entry 0 so that the lower entry wins a tie. A random test of
50,000 windows checks the lane against the rule as written (smallest |d|,
negative d, lower slot offset, lower entry). The compare of the two
candidates was then moved one stage earlier.

| Run | Change | A LUT sites | A Fmax | B LUT sites | B Fmax |
|---|---|---|---|---|---|
| 1 | first version | 7,654 | 134.4 | 27,097 | 95.9 (FAIL) |
| 2 | merger on tick steps and a precomputed limit | | | 27,272 | 116.1 |
| 3 | lane compares the two nearest entries only | 6,306 | 144.7, 144.8 | 20,415 | 102.1 (FAIL), 107.6 |
| 4 | narrow join decision, wide fields a cycle later | 6,303 | 143.8, 151.7 | 20,435 | 120.3, 114.3 |
| 5 | lane compares the two candidates a stage earlier | 6,061 | 160.5, 156.5 | 19,448 | 132.0, 134.4 |
| 6 | reset registered at the core's side | 6,076 | 169.7, 166.3 | 19,433 | 137.7, 142.2 |

Runs 1 and 2 used seed 1 only, the others seeds 1 and 2, and seeds 3 and 4
were added to run 6. Run 6 registers the
shell's reset once more before it reaches the core's few thousand reset
inputs. Only the three input registers take the shell's reset directly, so
that a window strobed in the first cycle after reset is still taken.

With the default router, the remaining B paths of run 6 were the tick
step from the ordering buffer into the merger's span register (7.9 ns,
seed 3) and the candidate decision that feeds the ordering buffer (7.3 ns,
seed 1).

Run 7 narrowed the ordering buffer to take routing demand out of the core
(runs/b_routing.md), and the script moved to router2. The table gives
seed 1 of B with router2 for run 6 and run 7:

| Run | Change | B LUT sites | Overused wires at 1 / 5 / 10 | Routed at | B Fmax |
|---|---|---|---|---|---|
| 6 | as above, router2 | 19,437 | 22,373 / 1,784 / 75 | iteration 47 | 105.13 (FAIL) |
| 7 | lane results without d, flags per phase, settings per tick | 18,459 | 21,649 / 1,061 / 44 | iteration 16 | 107.20 |
| 7, seed 2 | as run 7 | 18,459 | 21,029 / 1,034 / 41 | iteration 18 | 98.01 (FAIL) |
| 8, seed 2 | a copy of the fresh mark per mask | 18,472 | 21,389 / 1,767 / 87 | iteration 20 | 115.18 |
| 8, seed 1 | as run 8 | 18,472 | 21,325 / 1,299 / 52 | iteration 18 | 103.63 (FAIL) |

A routes with router2 at iteration 15 (6,214, 426 and 20 overused wires at
iterations 1, 5 and 10) and reaches 135.85 MHz. Router2 gives run 6 of B a
path of 9.51 ns inside a lane, where the default
router gave 7.3 ns. In run 7 the slowest path is the buffer's read select,
from `u_order.select_index` across the core to the 5:1 payload selection
(7.24 ns of routing in 9.33 ns), which leaves 0.2 MHz of margin. On
seed 2, run 7 fails on the masks' configuration enable: one LUT enabled the
condition registers of all 16 masks, about 2,700 flip-flops, through 7.48 ns
of routing. Run 8 gives every mask its own kept copy of the fresh mark, and
seed 2 then ends in a lane on the phase bit (8.68 ns). Seed 1 of run 8
misses 107 MHz on the same bit `second`, which selects the centre entry for
all twenty lanes (4.41 ns of routing, 9.65 ns in all). A copy of it per
reference stream was not tried, so the committed RTL does not meet 80 MHz
plus a third out of context on every seed with router2.

## Not checked

These figures are out of context. The clock is not on a global network, the
ports have no placement, and hold is not reported. The configuration inputs
pass through a compare or a subtraction into registers that load only at
SOB, and no path from the shell's registers into them was timed. Timing inside
the floorplan's central region, next to the fixed shell, remains to be run.
Runs 7 and 8 were placed and routed with seeds 1 and 2 of B and seed 1 of
A only; seeds 3 and 4 were not run with router2.
